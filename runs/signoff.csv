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
galium_acq_eco1,bench_handoff_cycles,70
galium_acq_eco1,bench_sample_rate_msps,136.986
galium_acq_eco1,cell_area_um2,1.29416e+06
galium_acq_eco1,core_area_um2,3.43067e+06
galium_acq_eco1,die_area_um2,3.51307e+06
galium_acq_eco1,excepted_endpoints,8404
galium_acq_eco1,exceptions,16
galium_acq_eco1,hold_slack_ns,0.048824
galium_acq_eco1,max_delays_ns,65.3
galium_acq_eco1,period_ns,7.3
galium_acq_eco1,power_mw,41.2944
galium_acq_eco1,setup_slack_ns,0.122498
galium_acq_eco1,synth_cells,56356
galium_acq_eco1,timed_endpoints,55308
galium_acq_eco1,wire_length_um,5.16919e+06
galium_acq_eco2,bench_handoff_cycles,70
galium_acq_eco2,bench_mbist_detected_pct,100
galium_acq_eco2,bench_sample_rate_msps,136.986
galium_acq_eco2,cell_area_um2,1.33762e+06
galium_acq_eco2,core_area_um2,3.43067e+06
galium_acq_eco2,die_area_um2,3.51307e+06
galium_acq_eco2,excepted_endpoints,9050
galium_acq_eco2,exceptions,16
galium_acq_eco2,hold_slack_ns,0.010069
galium_acq_eco2,max_delays_ns,65.3
galium_acq_eco2,period_ns,7.3
galium_acq_eco2,power_mw,44.4735
galium_acq_eco2,setup_slack_ns,0.056666
galium_acq_eco2,synth_cells,57357
galium_acq_eco2,timed_endpoints,58874
galium_acq_eco2,wire_length_um,5.51447e+06
galium_acq_eco3,bench_handoff_cycles,70
galium_acq_eco3,bench_mbist_detected_pct,100
galium_acq_eco3,bench_sample_rate_msps,136.986
galium_acq_eco3,cell_area_um2,1.33762e+06
galium_acq_eco3,core_area_um2,3.43067e+06
galium_acq_eco3,die_area_um2,3.51307e+06
galium_acq_eco3,excepted_endpoints,9050
galium_acq_eco3,exceptions,16
galium_acq_eco3,hold_slack_ns,0.010056
galium_acq_eco3,max_delays_ns,65.3
galium_acq_eco3,period_ns,7.3
galium_acq_eco3,power_mw,44.4741
galium_acq_eco3,setup_slack_ns,0.056666
galium_acq_eco3,synth_cells,57384
galium_acq_eco3,timed_endpoints,58874
galium_acq_eco3,wire_length_um,5.51555e+06
galium_acq_eco4,bench_handoff_cycles,70
galium_acq_eco4,bench_mbist_detected_pct,100
galium_acq_eco4,bench_sample_rate_msps,136.986
galium_acq_eco4,cell_area_um2,1.34417e+06
galium_acq_eco4,core_area_um2,3.43067e+06
galium_acq_eco4,die_area_um2,3.51307e+06
galium_acq_eco4,excepted_endpoints,9116
galium_acq_eco4,exceptions,16
galium_acq_eco4,hold_slack_ns,0.021807
galium_acq_eco4,max_delays_ns,65.3
galium_acq_eco4,period_ns,7.3
galium_acq_eco4,power_mw,44.4272
galium_acq_eco4,setup_slack_ns,0.089997
galium_acq_eco4,synth_cells,57637
galium_acq_eco4,timed_endpoints,59072
galium_acq_eco4,wire_length_um,5.3795e+06
galium_acq_final,bench_handoff_cycles,94
galium_acq_final,bench_sample_rate_msps,136.986
galium_acq_final,cell_area_um2,1.35697e+06
galium_acq_final,core_area_um2,3.43067e+06
galium_acq_final,die_area_um2,3.51307e+06
galium_acq_final,excepted_endpoints,9314
galium_acq_final,exceptions,16
galium_acq_final,hold_slack_ns,0.016495
galium_acq_final,max_delays_ns,65.3
galium_acq_final,period_ns,7.3
galium_acq_final,power_mw,45.1332
galium_acq_final,setup_slack_ns,0.056413
galium_acq_final,synth_cells,59499
galium_acq_final,timed_endpoints,58038
galium_acq_final,wire_length_um,5.27727e+06
galium_acq_final_eco1,bench_handoff_cycles,94
galium_acq_final_eco1,bench_sample_rate_msps,136.986
galium_acq_final_eco1,cell_area_um2,1.36289e+06
galium_acq_final_eco1,core_area_um2,3.43067e+06
galium_acq_final_eco1,die_area_um2,3.51307e+06
galium_acq_final_eco1,excepted_endpoints,9390
galium_acq_final_eco1,exceptions,16
galium_acq_final_eco1,hold_slack_ns,0.011518
galium_acq_final_eco1,max_delays_ns,65.3
galium_acq_final_eco1,period_ns,7.3
galium_acq_final_eco1,power_mw,45.7358
galium_acq_final_eco1,setup_slack_ns,0.196959
galium_acq_final_eco1,synth_cells,59835
galium_acq_final_eco1,timed_endpoints,58266
galium_acq_final_eco1,wire_length_um,5.22459e+06
galium_acq_final_eco4,bench_handoff_cycles,94
galium_acq_final_eco4,bench_sample_rate_msps,136.986
galium_acq_final_eco4,cell_area_um2,1.36261e+06
galium_acq_final_eco4,core_area_um2,3.43067e+06
galium_acq_final_eco4,die_area_um2,3.51307e+06
galium_acq_final_eco4,excepted_endpoints,9456
galium_acq_final_eco4,exceptions,16
galium_acq_final_eco4,hold_slack_ns,0.029236
galium_acq_final_eco4,max_delays_ns,65.3
galium_acq_final_eco4,period_ns,7.3
galium_acq_final_eco4,power_mw,44.1019
galium_acq_final_eco4,setup_slack_ns,0.041101
galium_acq_final_eco4,synth_cells,60190
galium_acq_final_eco4,timed_endpoints,58464
galium_acq_final_eco4,wire_length_um,5.37641e+06
