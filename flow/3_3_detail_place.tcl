source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
source $::env(FLOW_DIR)/timing.tcl

# slew, load and fanout, which also gives scan_en and the chains their buffers
estimate_parasitics -placement
repair_design
global_connect
detailed_placement

# setup against ideal clocks, from legal places
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
repair_timing -setup
global_connect
detailed_placement
check_placement -verbose
check_constrained $::env(REPORTS_DIR)/3_3_check_setup.rpt

write_db $::env(RESULTS_DIR)/3_3_detail_place.odb
write_def $::env(RESULTS_DIR)/3_3_detail_place.def
