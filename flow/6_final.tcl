source $::env(FLOW_DIR)/setup.tcl
# the filled database, or the last ECO stage's where FINAL_START names it
read_db [expr {[info exists ::env(FINAL_START)] ? $::env(FINAL_START) : "$::env(RESULTS_DIR)/5_4_fill.odb"}]

# sign-off reads the database as written here, before extraction drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(RESULTS_DIR)/6_final.v

# extracted wires, then the functional mode as sign-off times it
source $::env(FLOW_DIR)/wire_rc.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::scan_free 0
set ::parasitics loaded
source $::env(FLOW_DIR)/tree_timing.tcl
write_sdc $::env(RESULTS_DIR)/6_final.sdc

set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $report
}
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {slew capacitance fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
report_design_area >> $report
