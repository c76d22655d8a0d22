source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/5_3_route.odb

# clock pin slew on the routed and extracted layout
source $::env(FLOW_DIR)/wire_rc.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_4_routed.spef
read_spef $::env(RESULTS_DIR)/5_4_routed.spef
set ::scan_free 0
set ::parasitics loaded
source $::env(FLOW_DIR)/tree_timing.tcl

# A few leaf buffers of the final's tree drive a register that repair moved far from the others, and
# their clock pins exceed sign-off's 150 ps at the typical corner (about 230 ps at the slow one). The
# next worst pins read under 160 ps at the slow corner, so each leaf driver over 200 ps is upsized.
set slew_limit 0.2
set larger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8}
set block [ord::get_db_block]
set resized {}
set worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
  if {[get_property $pin slew_max] <= $slew_limit} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if {[lsearch -exact $resized $inst] >= 0} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $larger $master]} {
    error "clock pin [get_full_name $pin] at [get_property $pin slew_max] ns is driven by a $master"
  }
  puts "upsize [$inst getName] from $master to [dict get $larger $master] for [get_full_name $pin]"
  replace_cell [$inst getName] [dict get $larger $master]
  lappend resized $inst
}

# only the resized cells move, and only their nets are routed again
if {[llength $resized]} {
  set others {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend others $inst
    }
  }
  source $::env(FLOW_DIR)/global_route.tcl
  global_route -start_incremental
  detailed_placement
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  foreach inst $others {
    $inst setPlacementStatus PLACED
  }
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  set markers [detailed_route_num_drvs]
  puts "router markers after the clock slew repair: $markers"
  if {$markers} {
    error "the clock slew repair left $markers router markers, see $::env(REPORTS_DIR)/5_4_eco_drc.rpt"
  }
}
puts [format "worst register clock pin slew before the repair %.3f ns, leaf drivers upsized: %d" $worst [llength $resized]]

# plain fill, because the kit's decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_4_fill.odb
