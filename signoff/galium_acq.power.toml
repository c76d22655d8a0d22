# written by scripts/power_sources.tcl from the routed DEF
[power]
sources.VDD = [
  ["TopMetal1", 61.480, 50.000],
  ["TopMetal1", 137.080, 50.000],
  ["TopMetal1", 212.680, 50.000],
  ["TopMetal1", 288.280, 50.000],
  ["TopMetal1", 363.880, 50.000],
  ["TopMetal1", 439.480, 50.000],
  ["TopMetal1", 515.080, 50.000],
  ["TopMetal1", 590.680, 50.000],
  ["TopMetal1", 666.280, 50.000],
  ["TopMetal1", 741.880, 50.000],
  ["TopMetal1", 817.480, 50.000],
  ["TopMetal1", 893.080, 50.000],
  ["TopMetal1", 968.680, 50.000],
  ["TopMetal1", 1044.280, 50.000],
  ["TopMetal1", 1119.880, 50.000],
  ["TopMetal1", 1195.480, 50.000],
  ["TopMetal1", 1271.080, 50.000],
  ["TopMetal1", 1346.680, 50.000],
  ["TopMetal1", 1422.280, 50.000],
  ["TopMetal1", 1497.880, 50.000],
  ["TopMetal1", 1573.480, 50.000],
  ["TopMetal1", 1649.080, 50.000],
  ["TopMetal1", 1724.680, 50.000],
  ["TopMetal1", 1800.280, 50.000],
  ["TopMetal1", 1875.880, 50.000],
  ["TopMetal1", 1951.480, 50.000],
  ["TopMetal1", 2027.080, 50.000],
  ["TopMetal1", 2102.680, 50.000],
  ["TopMetal1", 2178.280, 50.000],
  ["TopMetal1", 2253.880, 50.000],
  ["TopMetal1", 61.480, 250.000],
  ["TopMetal1", 137.080, 250.000],
  ["TopMetal1", 212.680, 250.000],
  ["TopMetal1", 288.280, 250.000],
  ["TopMetal1", 363.880, 250.000],
  ["TopMetal1", 439.480, 250.000],
  ["TopMetal1", 515.080, 250.000],
  ["TopMetal1", 590.680, 250.000],
  ["TopMetal1", 666.280, 250.000],
  ["TopMetal1", 741.880, 250.000],
  ["TopMetal1", 817.480, 250.000],
  ["TopMetal1", 893.080, 250.000],
  ["TopMetal1", 968.680, 250.000],
  ["TopMetal1", 1044.280, 250.000],
  ["TopMetal1", 1119.880, 250.000],
  ["TopMetal1", 1195.480, 250.000],
  ["TopMetal1", 1271.080, 250.000],
  ["TopMetal1", 1346.680, 250.000],
  ["TopMetal1", 1422.280, 250.000],
  ["TopMetal1", 1497.880, 250.000],
  ["TopMetal1", 1573.480, 250.000],
  ["TopMetal1", 1649.080, 250.000],
  ["TopMetal1", 1724.680, 250.000],
  ["TopMetal1", 1800.280, 250.000],
  ["TopMetal1", 1875.880, 250.000],
  ["TopMetal1", 1951.480, 250.000],
  ["TopMetal1", 2027.080, 250.000],
  ["TopMetal1", 2102.680, 250.000],
  ["TopMetal1", 2178.280, 250.000],
  ["TopMetal1", 2253.880, 250.000],
  ["TopMetal1", 61.480, 450.000],
  ["TopMetal1", 137.080, 450.000],
  ["TopMetal1", 212.680, 450.000],
  ["TopMetal1", 288.280, 450.000],
  ["TopMetal1", 363.880, 450.000],
  ["TopMetal1", 439.480, 450.000],
  ["TopMetal1", 515.080, 450.000],
  ["TopMetal1", 590.680, 450.000],
  ["TopMetal1", 666.280, 450.000],
  ["TopMetal1", 741.880, 450.000],
  ["TopMetal1", 817.480, 450.000],
  ["TopMetal1", 893.080, 450.000],
  ["TopMetal1", 968.680, 450.000],
  ["TopMetal1", 1044.280, 450.000],
  ["TopMetal1", 1119.880, 450.000],
  ["TopMetal1", 1195.480, 450.000],
  ["TopMetal1", 1271.080, 450.000],
  ["TopMetal1", 1346.680, 450.000],
  ["TopMetal1", 1422.280, 450.000],
  ["TopMetal1", 1497.880, 450.000],
  ["TopMetal1", 1573.480, 450.000],
  ["TopMetal1", 1649.080, 450.000],
  ["TopMetal1", 1724.680, 450.000],
  ["TopMetal1", 1800.280, 450.000],
  ["TopMetal1", 1875.880, 450.000],
  ["TopMetal1", 1951.480, 450.000],
  ["TopMetal1", 2027.080, 450.000],
  ["TopMetal1", 2102.680, 450.000],
  ["TopMetal1", 2178.280, 450.000],
  ["TopMetal1", 2253.880, 450.000],
  ["TopMetal1", 61.480, 650.000],
  ["TopMetal1", 137.080, 650.000],
  ["TopMetal1", 212.680, 650.000],
  ["TopMetal1", 288.280, 650.000],
  ["TopMetal1", 363.880, 650.000],
  ["TopMetal1", 439.480, 650.000],
  ["TopMetal1", 515.080, 650.000],
  ["TopMetal1", 590.680, 650.000],
  ["TopMetal1", 666.280, 650.000],
  ["TopMetal1", 741.880, 650.000],
  ["TopMetal1", 817.480, 650.000],
  ["TopMetal1", 893.080, 650.000],
  ["TopMetal1", 968.680, 650.000],
  ["TopMetal1", 1044.280, 650.000],
  ["TopMetal1", 1119.880, 650.000],
  ["TopMetal1", 1195.480, 650.000],
  ["TopMetal1", 1271.080, 650.000],
  ["TopMetal1", 1346.680, 650.000],
  ["TopMetal1", 1422.280, 650.000],
  ["TopMetal1", 1497.880, 650.000],
  ["TopMetal1", 1573.480, 650.000],
  ["TopMetal1", 1649.080, 650.000],
  ["TopMetal1", 1724.680, 650.000],
  ["TopMetal1", 1800.280, 650.000],
  ["TopMetal1", 1875.880, 650.000],
  ["TopMetal1", 1951.480, 650.000],
  ["TopMetal1", 2027.080, 650.000],
  ["TopMetal1", 2102.680, 650.000],
  ["TopMetal1", 2178.280, 650.000],
  ["TopMetal1", 2253.880, 650.000],
  ["TopMetal1", 61.480, 850.000],
  ["TopMetal1", 137.080, 850.000],
  ["TopMetal1", 212.680, 850.000],
  ["TopMetal1", 288.280, 850.000],
  ["TopMetal1", 363.880, 850.000],
  ["TopMetal1", 439.480, 850.000],
  ["TopMetal1", 515.080, 850.000],
  ["TopMetal1", 590.680, 850.000],
  ["TopMetal1", 666.280, 850.000],
  ["TopMetal1", 741.880, 850.000],
  ["TopMetal1", 817.480, 850.000],
  ["TopMetal1", 893.080, 850.000],
  ["TopMetal1", 968.680, 850.000],
  ["TopMetal1", 1044.280, 850.000],
  ["TopMetal1", 1119.880, 850.000],
  ["TopMetal1", 1195.480, 850.000],
  ["TopMetal1", 1271.080, 850.000],
  ["TopMetal1", 1346.680, 850.000],
  ["TopMetal1", 1422.280, 850.000],
  ["TopMetal1", 1497.880, 850.000],
  ["TopMetal1", 1573.480, 850.000],
  ["TopMetal1", 1649.080, 850.000],
  ["TopMetal1", 1724.680, 850.000],
  ["TopMetal1", 1800.280, 850.000],
  ["TopMetal1", 1875.880, 850.000],
  ["TopMetal1", 1951.480, 850.000],
  ["TopMetal1", 2027.080, 850.000],
  ["TopMetal1", 2102.680, 850.000],
  ["TopMetal1", 2178.280, 850.000],
  ["TopMetal1", 2253.880, 850.000],
  ["TopMetal1", 61.480, 1050.000],
  ["TopMetal1", 137.080, 1050.000],
  ["TopMetal1", 212.680, 1050.000],
  ["TopMetal1", 288.280, 1050.000],
  ["TopMetal1", 363.880, 1050.000],
  ["TopMetal1", 439.480, 1050.000],
  ["TopMetal1", 515.080, 1050.000],
  ["TopMetal1", 590.680, 1050.000],
  ["TopMetal1", 666.280, 1050.000],
  ["TopMetal1", 741.880, 1050.000],
  ["TopMetal1", 817.480, 1050.000],
  ["TopMetal1", 893.080, 1050.000],
  ["TopMetal1", 968.680, 1050.000],
  ["TopMetal1", 1044.280, 1050.000],
  ["TopMetal1", 1119.880, 1050.000],
  ["TopMetal1", 1195.480, 1050.000],
  ["TopMetal1", 1271.080, 1050.000],
  ["TopMetal1", 1346.680, 1050.000],
  ["TopMetal1", 1422.280, 1050.000],
  ["TopMetal1", 1497.880, 1050.000],
  ["TopMetal1", 1573.480, 1050.000],
  ["TopMetal1", 1649.080, 1050.000],
  ["TopMetal1", 1724.680, 1050.000],
  ["TopMetal1", 1800.280, 1050.000],
  ["TopMetal1", 1875.880, 1050.000],
  ["TopMetal1", 1951.480, 1050.000],
  ["TopMetal1", 2027.080, 1050.000],
  ["TopMetal1", 2102.680, 1050.000],
  ["TopMetal1", 2178.280, 1050.000],
  ["TopMetal1", 2253.880, 1050.000],
  ["TopMetal1", 61.480, 1250.000],
  ["TopMetal1", 137.080, 1250.000],
  ["TopMetal1", 212.680, 1250.000],
  ["TopMetal1", 288.280, 1250.000],
  ["TopMetal1", 363.880, 1250.000],
  ["TopMetal1", 439.480, 1250.000],
  ["TopMetal1", 515.080, 1250.000],
  ["TopMetal1", 590.680, 1250.000],
  ["TopMetal1", 666.280, 1250.000],
  ["TopMetal1", 741.880, 1250.000],
  ["TopMetal1", 817.480, 1250.000],
  ["TopMetal1", 893.080, 1250.000],
  ["TopMetal1", 968.680, 1250.000],
  ["TopMetal1", 1044.280, 1250.000],
  ["TopMetal1", 1119.880, 1250.000],
  ["TopMetal1", 1195.480, 1250.000],
  ["TopMetal1", 1271.080, 1250.000],
  ["TopMetal1", 1346.680, 1250.000],
  ["TopMetal1", 1422.280, 1250.000],
  ["TopMetal1", 1497.880, 1250.000],
  ["TopMetal1", 1573.480, 1250.000],
  ["TopMetal1", 1649.080, 1250.000],
  ["TopMetal1", 1724.680, 1250.000],
  ["TopMetal1", 1800.280, 1250.000],
  ["TopMetal1", 1875.880, 1250.000],
  ["TopMetal1", 1951.480, 1250.000],
  ["TopMetal1", 2027.080, 1250.000],
  ["TopMetal1", 2102.680, 1250.000],
  ["TopMetal1", 2178.280, 1250.000],
  ["TopMetal1", 2253.880, 1250.000],
  ["TopMetal1", 61.480, 1450.000],
  ["TopMetal1", 137.080, 1450.000],
  ["TopMetal1", 212.680, 1450.000],
  ["TopMetal1", 288.280, 1450.000],
  ["TopMetal1", 363.880, 1450.000],
  ["TopMetal1", 439.480, 1450.000],
  ["TopMetal1", 515.080, 1450.000],
  ["TopMetal1", 590.680, 1450.000],
  ["TopMetal1", 666.280, 1450.000],
  ["TopMetal1", 741.880, 1450.000],
  ["TopMetal1", 817.480, 1450.000],
  ["TopMetal1", 893.080, 1450.000],
  ["TopMetal1", 968.680, 1450.000],
  ["TopMetal1", 1044.280, 1450.000],
  ["TopMetal1", 1119.880, 1450.000],
  ["TopMetal1", 1195.480, 1450.000],
  ["TopMetal1", 1271.080, 1450.000],
  ["TopMetal1", 1346.680, 1450.000],
  ["TopMetal1", 1422.280, 1450.000],
  ["TopMetal1", 1497.880, 1450.000],
  ["TopMetal1", 1573.480, 1450.000],
  ["TopMetal1", 1649.080, 1450.000],
  ["TopMetal1", 1724.680, 1450.000],
  ["TopMetal1", 1800.280, 1450.000],
  ["TopMetal1", 1875.880, 1450.000],
  ["TopMetal1", 1951.480, 1450.000],
  ["TopMetal1", 2027.080, 1450.000],
  ["TopMetal1", 2102.680, 1450.000],
  ["TopMetal1", 2178.280, 1450.000],
  ["TopMetal1", 2253.880, 1450.000],
]
sources.VSS = [
  ["TopMetal1", 23.680, 150.000],
  ["TopMetal1", 99.280, 150.000],
  ["TopMetal1", 174.880, 150.000],
  ["TopMetal1", 250.480, 150.000],
  ["TopMetal1", 326.080, 150.000],
  ["TopMetal1", 401.680, 150.000],
  ["TopMetal1", 477.280, 150.000],
  ["TopMetal1", 552.880, 150.000],
  ["TopMetal1", 628.480, 150.000],
  ["TopMetal1", 704.080, 150.000],
  ["TopMetal1", 779.680, 150.000],
  ["TopMetal1", 855.280, 150.000],
  ["TopMetal1", 930.880, 150.000],
  ["TopMetal1", 1006.480, 150.000],
  ["TopMetal1", 1082.080, 150.000],
  ["TopMetal1", 1157.680, 150.000],
  ["TopMetal1", 1233.280, 150.000],
  ["TopMetal1", 1308.880, 150.000],
  ["TopMetal1", 1384.480, 150.000],
  ["TopMetal1", 1460.080, 150.000],
  ["TopMetal1", 1535.680, 150.000],
  ["TopMetal1", 1611.280, 150.000],
  ["TopMetal1", 1686.880, 150.000],
  ["TopMetal1", 1762.480, 150.000],
  ["TopMetal1", 1838.080, 150.000],
  ["TopMetal1", 1913.680, 150.000],
  ["TopMetal1", 1989.280, 150.000],
  ["TopMetal1", 2064.880, 150.000],
  ["TopMetal1", 2140.480, 150.000],
  ["TopMetal1", 2216.080, 150.000],
  ["TopMetal1", 23.680, 350.000],
  ["TopMetal1", 99.280, 350.000],
  ["TopMetal1", 174.880, 350.000],
  ["TopMetal1", 250.480, 350.000],
  ["TopMetal1", 326.080, 350.000],
  ["TopMetal1", 401.680, 350.000],
  ["TopMetal1", 477.280, 350.000],
  ["TopMetal1", 552.880, 350.000],
  ["TopMetal1", 628.480, 350.000],
  ["TopMetal1", 704.080, 350.000],
  ["TopMetal1", 779.680, 350.000],
  ["TopMetal1", 855.280, 350.000],
  ["TopMetal1", 930.880, 350.000],
  ["TopMetal1", 1006.480, 350.000],
  ["TopMetal1", 1082.080, 350.000],
  ["TopMetal1", 1157.680, 350.000],
  ["TopMetal1", 1233.280, 350.000],
  ["TopMetal1", 1308.880, 350.000],
  ["TopMetal1", 1384.480, 350.000],
  ["TopMetal1", 1460.080, 350.000],
  ["TopMetal1", 1535.680, 350.000],
  ["TopMetal1", 1611.280, 350.000],
  ["TopMetal1", 1686.880, 350.000],
  ["TopMetal1", 1762.480, 350.000],
  ["TopMetal1", 1838.080, 350.000],
  ["TopMetal1", 1913.680, 350.000],
  ["TopMetal1", 1989.280, 350.000],
  ["TopMetal1", 2064.880, 350.000],
  ["TopMetal1", 2140.480, 350.000],
  ["TopMetal1", 2216.080, 350.000],
  ["TopMetal1", 23.680, 550.000],
  ["TopMetal1", 99.280, 550.000],
  ["TopMetal1", 174.880, 550.000],
  ["TopMetal1", 250.480, 550.000],
  ["TopMetal1", 326.080, 550.000],
  ["TopMetal1", 401.680, 550.000],
  ["TopMetal1", 477.280, 550.000],
  ["TopMetal1", 552.880, 550.000],
  ["TopMetal1", 628.480, 550.000],
  ["TopMetal1", 704.080, 550.000],
  ["TopMetal1", 779.680, 550.000],
  ["TopMetal1", 855.280, 550.000],
  ["TopMetal1", 930.880, 550.000],
  ["TopMetal1", 1006.480, 550.000],
  ["TopMetal1", 1082.080, 550.000],
  ["TopMetal1", 1157.680, 550.000],
  ["TopMetal1", 1233.280, 550.000],
  ["TopMetal1", 1308.880, 550.000],
  ["TopMetal1", 1384.480, 550.000],
  ["TopMetal1", 1460.080, 550.000],
  ["TopMetal1", 1535.680, 550.000],
  ["TopMetal1", 1611.280, 550.000],
  ["TopMetal1", 1686.880, 550.000],
  ["TopMetal1", 1762.480, 550.000],
  ["TopMetal1", 1838.080, 550.000],
  ["TopMetal1", 1913.680, 550.000],
  ["TopMetal1", 1989.280, 550.000],
  ["TopMetal1", 2064.880, 550.000],
  ["TopMetal1", 2140.480, 550.000],
  ["TopMetal1", 2216.080, 550.000],
  ["TopMetal1", 23.680, 750.000],
  ["TopMetal1", 99.280, 750.000],
  ["TopMetal1", 174.880, 750.000],
  ["TopMetal1", 250.480, 750.000],
  ["TopMetal1", 326.080, 750.000],
  ["TopMetal1", 401.680, 750.000],
  ["TopMetal1", 477.280, 750.000],
  ["TopMetal1", 552.880, 750.000],
  ["TopMetal1", 628.480, 750.000],
  ["TopMetal1", 704.080, 750.000],
  ["TopMetal1", 779.680, 750.000],
  ["TopMetal1", 855.280, 750.000],
  ["TopMetal1", 930.880, 750.000],
  ["TopMetal1", 1006.480, 750.000],
  ["TopMetal1", 1082.080, 750.000],
  ["TopMetal1", 1157.680, 750.000],
  ["TopMetal1", 1233.280, 750.000],
  ["TopMetal1", 1308.880, 750.000],
  ["TopMetal1", 1384.480, 750.000],
  ["TopMetal1", 1460.080, 750.000],
  ["TopMetal1", 1535.680, 750.000],
  ["TopMetal1", 1611.280, 750.000],
  ["TopMetal1", 1686.880, 750.000],
  ["TopMetal1", 1762.480, 750.000],
  ["TopMetal1", 1838.080, 750.000],
  ["TopMetal1", 1913.680, 750.000],
  ["TopMetal1", 1989.280, 750.000],
  ["TopMetal1", 2064.880, 750.000],
  ["TopMetal1", 2140.480, 750.000],
  ["TopMetal1", 2216.080, 750.000],
  ["TopMetal1", 23.680, 950.000],
  ["TopMetal1", 99.280, 950.000],
  ["TopMetal1", 174.880, 950.000],
  ["TopMetal1", 250.480, 950.000],
  ["TopMetal1", 326.080, 950.000],
  ["TopMetal1", 401.680, 950.000],
  ["TopMetal1", 477.280, 950.000],
  ["TopMetal1", 552.880, 950.000],
  ["TopMetal1", 628.480, 950.000],
  ["TopMetal1", 704.080, 950.000],
  ["TopMetal1", 779.680, 950.000],
  ["TopMetal1", 855.280, 950.000],
  ["TopMetal1", 930.880, 950.000],
  ["TopMetal1", 1006.480, 950.000],
  ["TopMetal1", 1082.080, 950.000],
  ["TopMetal1", 1157.680, 950.000],
  ["TopMetal1", 1233.280, 950.000],
  ["TopMetal1", 1308.880, 950.000],
  ["TopMetal1", 1384.480, 950.000],
  ["TopMetal1", 1460.080, 950.000],
  ["TopMetal1", 1535.680, 950.000],
  ["TopMetal1", 1611.280, 950.000],
  ["TopMetal1", 1686.880, 950.000],
  ["TopMetal1", 1762.480, 950.000],
  ["TopMetal1", 1838.080, 950.000],
  ["TopMetal1", 1913.680, 950.000],
  ["TopMetal1", 1989.280, 950.000],
  ["TopMetal1", 2064.880, 950.000],
  ["TopMetal1", 2140.480, 950.000],
  ["TopMetal1", 2216.080, 950.000],
  ["TopMetal1", 23.680, 1150.000],
  ["TopMetal1", 99.280, 1150.000],
  ["TopMetal1", 174.880, 1150.000],
  ["TopMetal1", 250.480, 1150.000],
  ["TopMetal1", 326.080, 1150.000],
  ["TopMetal1", 401.680, 1150.000],
  ["TopMetal1", 477.280, 1150.000],
  ["TopMetal1", 552.880, 1150.000],
  ["TopMetal1", 628.480, 1150.000],
  ["TopMetal1", 704.080, 1150.000],
  ["TopMetal1", 779.680, 1150.000],
  ["TopMetal1", 855.280, 1150.000],
  ["TopMetal1", 930.880, 1150.000],
  ["TopMetal1", 1006.480, 1150.000],
  ["TopMetal1", 1082.080, 1150.000],
  ["TopMetal1", 1157.680, 1150.000],
  ["TopMetal1", 1233.280, 1150.000],
  ["TopMetal1", 1308.880, 1150.000],
  ["TopMetal1", 1384.480, 1150.000],
  ["TopMetal1", 1460.080, 1150.000],
  ["TopMetal1", 1535.680, 1150.000],
  ["TopMetal1", 1611.280, 1150.000],
  ["TopMetal1", 1686.880, 1150.000],
  ["TopMetal1", 1762.480, 1150.000],
  ["TopMetal1", 1838.080, 1150.000],
  ["TopMetal1", 1913.680, 1150.000],
  ["TopMetal1", 1989.280, 1150.000],
  ["TopMetal1", 2064.880, 1150.000],
  ["TopMetal1", 2140.480, 1150.000],
  ["TopMetal1", 2216.080, 1150.000],
  ["TopMetal1", 23.680, 1350.000],
  ["TopMetal1", 99.280, 1350.000],
  ["TopMetal1", 174.880, 1350.000],
  ["TopMetal1", 250.480, 1350.000],
  ["TopMetal1", 326.080, 1350.000],
  ["TopMetal1", 401.680, 1350.000],
  ["TopMetal1", 477.280, 1350.000],
  ["TopMetal1", 552.880, 1350.000],
  ["TopMetal1", 628.480, 1350.000],
  ["TopMetal1", 704.080, 1350.000],
  ["TopMetal1", 779.680, 1350.000],
  ["TopMetal1", 855.280, 1350.000],
  ["TopMetal1", 930.880, 1350.000],
  ["TopMetal1", 1006.480, 1350.000],
  ["TopMetal1", 1082.080, 1350.000],
  ["TopMetal1", 1157.680, 1350.000],
  ["TopMetal1", 1233.280, 1350.000],
  ["TopMetal1", 1308.880, 1350.000],
  ["TopMetal1", 1384.480, 1350.000],
  ["TopMetal1", 1460.080, 1350.000],
  ["TopMetal1", 1535.680, 1350.000],
  ["TopMetal1", 1611.280, 1350.000],
  ["TopMetal1", 1686.880, 1350.000],
  ["TopMetal1", 1762.480, 1350.000],
  ["TopMetal1", 1838.080, 1350.000],
  ["TopMetal1", 1913.680, 1350.000],
  ["TopMetal1", 1989.280, 1350.000],
  ["TopMetal1", 2064.880, 1350.000],
  ["TopMetal1", 2140.480, 1350.000],
  ["TopMetal1", 2216.080, 1350.000],
]
