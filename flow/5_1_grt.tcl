source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/4_3_hold.odb
source $::env(FLOW_DIR)/tree_timing.tcl
source $::env(FLOW_DIR)/global_route.tcl

# a trial route of a copy, which stops the stage where detailed routing would not end clean
if {![check_routability -report_file $::env(REPORTS_DIR)/5_1_routability.rpt]} {
  error "the placement will not route clean, see $::env(REPORTS_DIR)/5_1_routability.rpt"
}

# the gap report is written before a route with overflow stops the stage
set congestion_report $::env(REPORTS_DIR)/5_1_congestion.rpt
set failed [catch {route_globally $congestion_report} message]
catch {write_global_route_segments $::env(RESULTS_DIR)/5_1_segments.txt}

# wires through the gaps between the macros of each row
# Each gap is cut at its middle height, and the wires that cross the cut on the upright layers are
# counted against the tracks left there after the adjustment.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match *snapshot* [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend rows [expr {([$box yMin] + [$box yMax]) / 2 / $dbu / 100}] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set gaps {}
foreach key [lsort -real [dict keys $rows]] {
  set row [lsort -integer -index 0 [dict get $rows $key]]
  set bottom [tcl::mathfunc::max {*}[lmap box $row {lindex $box 2}]]
  set top [tcl::mathfunc::min {*}[lmap box $row {lindex $box 3}]]
  for {set index 1} {$index < [llength $row]} {incr index} {
    lappend gaps [list [lindex $row $index-1 1] [lindex $row $index 0] [expr {($bottom + $top) / 2}]]
  }
}
set crossings [dict create]
set stream [open $::env(RESULTS_DIR)/5_1_segments.txt]
foreach line [split [read $stream] "\n"] {
  if {[scan $line "%d %d %s %d %d %s" x1 y1 layer1 x2 y2 layer2] != 6 || $x1 != $x2 || $layer1 ne $layer2} {
    continue
  }
  foreach gap $gaps {
    lassign $gap left right middle
    if {$x1 > $left && $x1 < $right && min($y1, $y2) < $middle && max($y1, $y2) > $middle} {
      dict incr crossings "$gap $layer1"
    }
  }
}
close $stream

set report [open $::env(REPORTS_DIR)/5_1_gaps.rpt w]
puts $report [format "%-9s %-9s %-9s %-7s %6s %9s %7s" left right height layer wires capacity usage]
foreach gap $gaps {
  lassign $gap left right middle
  foreach {layer adjustment} $adjustments {
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] ne "VERTICAL"} {
      continue
    }
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    set capacity [expr {int(($right - $left) / $pitch * (1 - $adjustment))}]
    set wires [expr {[dict exists $crossings "$gap $layer"] ? [dict get $crossings "$gap $layer"] : 0}]
    puts $report [format "%-9.2f %-9.2f %-9.2f %-7s %6d %9d %6.0f%%" [expr {$left / $dbu}] [expr {$right / $dbu}] \
      [expr {$middle / $dbu}] $layer $wires $capacity [expr {100.0 * $wires / $capacity}]]
  }
}
close $report
if {$failed} {
  error $message
}

# repair on the global routes, with the port delays taken again from the routed clock tree
set ::parasitics global_routing
source $::env(FLOW_DIR)/tree_timing.tcl
report_worst_slack -max -digits 3
report_tns -max -digits 3
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.15

# only the ends that miss hold on these estimates, because the margin comes on extracted wires after
# detailed routing, and padding here took over a thousand cells
repair_timing -hold -hold_margin -0.001
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

# the repairs' cells routed again with the rest, so that no edge is left over its tracks
route_globally $::env(REPORTS_DIR)/5_1_congestion_final.rpt

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_guides $::env(RESULTS_DIR)/5_1_grt.guide

estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_1_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $report
}
report_design_area >> $report
