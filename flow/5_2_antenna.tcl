source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::parasitics global_routing
source $::env(FLOW_DIR)/tree_timing.tcl
source $::env(FLOW_DIR)/global_route.tcl

# diodes on the global routes, with a margin under the allowed ratios
set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_2_antenna_before.rpt]
puts "antenna violations on the global routes: $violations"
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose
route_globally $::env(REPORTS_DIR)/5_2_congestion.rpt
set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_2_antenna.rpt]
puts "antenna violations after repair: $violations"

write_db $::env(RESULTS_DIR)/5_2_antenna.odb
