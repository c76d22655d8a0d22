source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/3_3_detail_place.odb
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/wire_rc.tcl

# a buffer at every port, which sign-off asks for and later repairs keep
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs
detailed_placement

# macros ahead of their registers
# The SRAM inputs need 0.85 to 0.98 ns of hold at the slow corner, against a register's clock-to-output
# of about 0.4 ns. The tree builder makes a latency set on a clock pin into skew, so every macro clock
# pin is asked to arrive ahead of the registers and the tree delays the register branches. Routing and
# repair took back up to 0.35 ns of the lead at the snapshot pair and 0.15 ns elsewhere, so the tree is
# asked for more than the 0.7 ns that the macros need.
set macro_lead {
  RM_IHPSG13_2P_256x32_c2_bm_bist 1.1
  RM_IHPSG13_1P_256x32_c2_bm_bist 1.1
  RM_IHPSG13_1P_256x64_c2_bm_bist 1.2
}
# the levels with ECO 4 ask for the lead that each macro kept in the final revision with ECO 1's tree
if {[info exists ::env(MACRO_LEAD)] && $::env(MACRO_LEAD) ne ""} {
  set macro_lead $::env(MACRO_LEAD)
}
set macro_clock_pins 0
foreach pin [all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[dict exists $macro_lead $master]} {
    set_clock_latency -[dict get $macro_lead $master] $pin
    incr macro_clock_pins
  }
}
puts "macro clock pins: $macro_clock_pins"

# clock nets on the two top signal layers, which have a quarter of the resistance of Metal2, so that
# the tree keeps its insertion delay and skew once it is routed
set_routing_layers -clock Metal4-Metal5

# Leaves drive eight pins at most, as the library's fanout limit asks of every net. Their clusters
# span less than a macro's height (119 um), so that no leaf net has sinks on both sides of a macro and
# goes round it: with wider clusters the registers beside the snapshot pair came 0.4 ns late once routed.
# A wide rule on every level above the leaves, where the level asks for it. On sign-off's parasitics
# the trees without it reached the macros about 0.85 ns later than the builder estimated.
set clock_rule {}
if {[info exists ::env(CLOCK_NDR)] && $::env(CLOCK_NDR) ne ""} {
  set clock_rule [list -apply_ndr $::env(CLOCK_NDR)]
}
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 100 -max_skew 0.25 -latency_as_skew {*}$clock_rule
report_cts -out_file $::env(REPORTS_DIR)/4_1_cts.rpt
global_connect
detailed_placement
check_placement -verbose

# slack before any repair, hold at both corners
source $::env(FLOW_DIR)/tree_timing.tcl
write_db $::env(RESULTS_DIR)/4_1_cts.odb

set report $::env(REPORTS_DIR)/4_1_timing.rpt
report_clock_latency -clock core_clk > $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -slack_max 0 -group_path_count 5000 -format end >> $report
}
