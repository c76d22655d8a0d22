source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/3_3_detail_place.odb
set ::scan_free 0
source $::env(FLOW_DIR)/timing.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_4_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 20 -format end >> $report
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
