source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(FLOW_DIR)/tree_timing.tcl

# setup against the built tree
report_worst_slack -max -digits 3
report_tns -max -digits 3
repair_design
repair_timing -setup
global_connect
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_2_repair.odb

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_2_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
