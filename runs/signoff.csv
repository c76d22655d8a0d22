name,figure,value
galium_acq,bench_handoff_cycles,70
galium_acq,bench_sample_rate_msps,136.986
galium_acq,cell_area_um2,1.28431e+06
galium_acq,core_area_um2,3.43067e+06
galium_acq,die_area_um2,3.51307e+06
galium_acq,excepted_endpoints,8322
galium_acq,exceptions,16
galium_acq,hold_slack_ns,0.030505
galium_acq,max_delays_ns,65.3
galium_acq,period_ns,7.3
galium_acq,power_mw,41.3083
galium_acq,setup_slack_ns,0.148721
galium_acq,synth_cells,55930
galium_acq,timed_endpoints,55062
galium_acq,wire_length_um,5.14323e+06
