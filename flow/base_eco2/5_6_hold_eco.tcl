# hold padding on the routed database, timed on sign-off's parasitics
#
# The router's own extraction reads the slow corner's capacitance without sign-off's scale of 1.12,
# so the flow's hold repair left endpoints of lane 1 at +0.04 ns that sign-off reads at -0.011 ns:
# their capture clock comes through the lane's clock gate and a long branch of weak buffers, whose
# delay grows with the capacitance. This stage times the layout on the parasitics that sign-off
# extracts (the views' extraction of this stage's input DEF, scaled by corner), in one session with
# both corners, and puts a delay cell in front of each endpoint whose hold slack at either corner is
# under HOLD_ECO_MARGIN. Scan data pins are timed too (scan enable free), as in shift mode. Only the
# new cells move; the nets whose pins changed are routed again.
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/5_5_clock_eco.odb
source $::env(FLOW_DIR)/wire_rc.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/galium_acq_$corner.spef
}
set ::scan_free 1
set ::parasitics loaded
source $::env(FLOW_DIR)/tree_timing.tcl

set margin $::env(HOLD_ECO_MARGIN)
# a delay cell goes only where the endpoint keeps this much setup slack at the slow corner beyond it
set setup_reserve 0.3
# delay cells by their delay at the slow corner, from least to most, with the setup slack each needs
set cells {sg13g2_buf_1 0.3 sg13g2_dlygate4sd1_1 0.8}

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_6_hold_eco.rpt w]
puts $report "hold padding on sign-off's parasitics, endpoints under $margin ns at either corner"

set ends {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -slack_max $margin -sort_by_slack] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $pin] || $slack < [lindex [dict get $ends $pin] 1]} {
      dict set ends $pin [list $corner $slack]
    }
  }
}
puts $report "endpoints: [dict size $ends]"
if {[dict size $ends] > 200} {
  error "[dict size $ends] endpoints under the hold margin: that is a repair, not an ECO"
}

remove_fillers
source $::env(FLOW_DIR)/global_route.tcl
set ::locked_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend ::locked_insts $inst
  }
}
global_route -start_incremental

set added {}
set touched {}

# drivers over their capacitance limit on these parasitics take the next drive strength up, where the
# level asks for it: repair limits the load on the flow's own extraction, which reads the slow corner
# without sign-off's scale
set resized {}
if {[info exists ::env(CAP_ECO)] && $::env(CAP_ECO)} {
  with_output_to_variable text {report_check_types -max_capacitance -violators}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
      error "no larger size of $master for $inst_name"
    }
    set larger ""
    foreach step {2 4 8 16} {
      if {$step > $size && $larger eq "" && [[ord::get_db] findMaster $stem$step] ne "NULL"} {
        set larger $stem$step
      }
    }
    if {$larger eq ""} {
      error "no larger size of $master for $inst_name"
    }
    $inst swapMaster [[ord::get_db] findMaster $larger]
    $inst setPlacementStatus PLACED
    lappend resized $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
    puts $report "  $inst_name/$pin_name over its capacitance limit: $master to $larger"
  }
  if {[llength $resized] > 20} {
    error "[llength $resized] drivers over their capacitance limit: that is a repair, not an ECO"
  }
  puts $report "drivers resized for capacitance: [llength $resized]"
}
dict for {pin record} $ends {
  lassign $record corner slack
  set setup [get_property [get_pins $pin] slack_max]
  set chosen ""
  foreach {cell needs} $cells {
    if {$setup >= $needs} {
      set chosen $cell
    }
  }
  if {$chosen eq ""} {
    error "$pin misses hold by [format %.4f $slack] ns at the $corner corner with only [format %.3f $setup] ns of setup slack"
  }
  set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
  lappend touched $net
  set buffer [insert_buffer -buffer_cell $chosen -load_pins [get_pins $pin] -buffer_name hold_eco_ -net_name hold_eco_net_]
  set inst [$block findInst [get_full_name $buffer]]
  lappend added $inst
  puts $report [format "  %-60s %-4s %+.4f ns, setup %+.3f ns: %s %s" $pin $corner $slack $setup $chosen [$inst getName]]
}

# only the new cells move
detailed_placement
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
foreach inst $::locked_insts {
  $inst setPlacementStatus PLACED
}
global_connect
puts $report "delay cells: [llength $added], nets routed again: [llength $touched]"
close $report

detailed_route -output_drc $::env(REPORTS_DIR)/5_6_hold_eco_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
puts "router markers after the hold padding: $markers"
if {$markers} {
  error "the hold padding left $markers router markers, see $::env(REPORTS_DIR)/5_6_hold_eco_drc.rpt"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_6_hold_eco.odb
write_def $::env(RESULTS_DIR)/5_6_hold_eco.def
