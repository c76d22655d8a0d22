source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/2_3_macro_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

proc bits {name msb lsb} {
  set names {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# spreads pins evenly over a list of {from to} spans along one edge, on the edge's track pitch
proc spread {pins spans pitch} {
  set total 0.0
  foreach span $spans {
    set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
  }
  set step [expr {$total / [llength $pins]}]
  set positions {}
  set offset [expr {$step / 2}]
  foreach span $spans {
    lassign $span from to
    while {$offset < $to - $from && [llength $positions] < [llength $pins]} {
      lappend positions [expr {round(($from + $offset) / $pitch) * $pitch}]
      set offset [expr {$offset + $step}]
    }
    set offset [expr {$offset - ($to - $from)}]
  }
  return $positions
}

# band, snapshot pair and north gaps from the placed macros
set north_band_edge $die_top
set south_band_edge 0.0
set snapshot_bottom $die_top
set snapshot_top 0.0
set north_row {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set snapshot_bottom [expr {min($snapshot_bottom, $bottom)}]
    set snapshot_top [expr {max($snapshot_top, $top)}]
  } elseif {[$inst getOrient] eq "R0"} {
    set north_band_edge [expr {min($north_band_edge, $bottom)}]
  } else {
    set south_band_edge [expr {max($south_band_edge, $top)}]
  }
  if {abs($top - $core_top) < 1.0} {
    lappend north_row [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set north_row [lsort -real -index 0 $north_row]

# pins keep this far from the macros beside them
set clearance 10.0

# samples and measurements on the west edge of the band
set west_pins [concat meas_ready meas_valid [bits meas_data 95 0] sample_valid [bits sample_i 7 0] [bits sample_q 7 0]]
set west_spans [list [list [expr {$south_band_edge + $clearance}] [expr {$north_band_edge - $clearance}]]]
foreach pin [lreverse $west_pins] y [spread $west_pins $west_spans 0.42] {
  place_pin -pin_name $pin -layer Metal3 -location [list 0 $y] -force_to_die_boundary
}

# outputs on the east edge of the band, above and below the snapshot pair
set east_pins [concat replay_tready replay_tvalid replay_tlast [bits replay_tdata 15 0] [bits status 3 0] handoff_valid [bits handoff_data 127 0]]
set east_spans [list [list [expr {$south_band_edge + $clearance}] [expr {$snapshot_bottom - $clearance}]] \
                     [list [expr {$snapshot_top + $clearance}] [expr {$north_band_edge - $clearance}]]]
foreach pin [lreverse $east_pins] y [spread $east_pins $east_spans 0.42] {
  place_pin -pin_name $pin -layer Metal3 -location [list $die_right $y] -force_to_die_boundary
}

# test pins over the west gap of row N1, ring, clock and reset pins over the east one
set west_gap [list [expr {[lindex $north_row 0 1] + $clearance}] [expr {[lindex $north_row 1 0] - $clearance}]]
set east_gap [list [expr {[lindex $north_row 1 1] + $clearance}] [expr {[lindex $north_row 2 0] - $clearance}]]
set test_pins [concat test_mode scan_en [bits scan_in 7 0] [bits scan_out 7 0]]
foreach pin $test_pins x [spread $test_pins [list $west_gap] 0.48] {
  place_pin -pin_name $pin -layer Metal2 -location [list $x $die_top] -force_to_die_boundary
}
set ring_pins [concat core_rst_n core_clk ring_clk ring_rst_n ring_in_valid [bits ring_in_data 7 0] ring_out_valid [bits ring_out_data 7 0]]
foreach pin $ring_pins x [spread $ring_pins [list $east_gap] 0.48] {
  place_pin -pin_name $pin -layer Metal2 -location [list $x $die_top] -force_to_die_boundary
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

write_db $::env(RESULTS_DIR)/2_4_pin_place.odb
write_def $::env(RESULTS_DIR)/2_4_pin_place.def
