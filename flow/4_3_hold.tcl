source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/4_2_repair.odb
source $::env(FLOW_DIR)/tree_timing.tcl

# hold at both corners, with a margin for what routing and extraction take back
set block [ord::get_db_block]
set before [llength [$block getInsts]]
report_worst_slack -min -digits 3
report_tns -min -digits 3
repair_timing -hold -hold_margin 0.05
global_connect
detailed_placement
check_placement -verbose
set hold_cells [expr {[llength [$block getInsts]] - $before}]
puts "hold cells: $hold_cells"

write_db $::env(RESULTS_DIR)/4_3_hold.odb

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_3_timing.rpt
set stream [open $report w]
puts $stream "hold cells $hold_cells"
close $stream
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $report
}
report_design_area >> $report
