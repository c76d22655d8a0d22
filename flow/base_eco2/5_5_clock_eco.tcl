# BIST clock pins on their macro's functional clock leaf, on the routed and filled database
#
# Each macro's BIST clock pin is on the same clock net as its functional clock pin, behind the same
# clock gate, but the tree builder takes the macro lead from the functional pins only and gave the
# BIST pins leaves of their own, one buffer each, which the station registers lead. The level's
# clock budget holds for the BIST pins too, so each BIST pin joins the leaf of its port's functional
# pin, which keeps the lead that the tree gave it. The leaf buffers that then drive nothing are
# removed. No cell moves: only the functional leaves and the nets above the removed buffers are
# routed again.
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/5_4_fill.odb

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_5_clock_eco.rpt w]
puts $report "BIST clock pins moved to their functional clock leaf"

# every macro port that has both pins, A_CLK with A_BIST_CLK and B_CLK with B_BIST_CLK
set moves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port {A B} {
    set bist [$inst findITerm ${port}_BIST_CLK]
    set func [$inst findITerm ${port}_CLK]
    if {$bist eq "NULL" || $func eq "NULL"} {
      continue
    }
    lappend moves $inst $port $bist $func
  }
}
if {[llength $moves] != 4 * 22} {
  error "expected 22 BIST clock pins on the 14 macros, found [expr {[llength $moves] / 4}]"
}

# the root of a clock net and the number of inverters on the way, up through the tree's buffers and
# inverters to a port or to the first other cell, such as a clock gate
proc clock_root {net} {
  set inverted 0
  while 1 {
    if {[llength [$net getBTerms]]} {
      return [list port:[[lindex [$net getBTerms] 0] getName] [expr {$inverted % 2}]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "[$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inverted
    } elseif {![string match sg13g2_buf_* $master]} {
      return [list [$driver getName] [expr {$inverted % 2}]]
    }
    set net [[$driver findITerm A] getNet]
  }
}

source $::env(FLOW_DIR)/global_route.tcl
set ::locked_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend ::locked_insts $inst
  }
}
global_route -start_incremental

set rerouted {}
set emptied {}
foreach {inst port bist func} $moves {
  set old [$bist getNet]
  set new [$func getNet]
  if {$old eq "NULL" || $new eq "NULL"} {
    error "[$inst getName]: a clock pin of port $port is unconnected"
  }
  if {$old eq $new} {
    puts $report "  [$inst getName]/${port}_BIST_CLK already on [$new getName]"
    continue
  }
  # both leaves must come from the same root with the same polarity, so that the move changes no
  # function
  if {[clock_root $old] ne [clock_root $new]} {
    error "[$inst getName]/${port}_BIST_CLK: [$old getName] comes from [clock_root $old], [$new getName] from [clock_root $new]"
  }
  $bist disconnect
  $bist connect $new
  puts $report "  [$inst getName]/${port}_BIST_CLK from [$old getName] to [$new getName], both from [clock_root $new]"
  if {[lsearch -exact $rerouted $new] < 0} {
    lappend rerouted $new
  }
  if {[lsearch -exact $emptied $old] < 0} {
    lappend emptied $old
  }
}

# a leaf left with its driver alone loses the driver, and the net above it is routed again
set removed 0
foreach net $emptied {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    continue
  }
  if {[llength $drivers] != 1} {
    error "[$net getName] has [llength $drivers] drivers"
  }
  set buffer [lindex $drivers 0]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "[$net getName] is driven by [[$buffer getMaster] getName], not a clock buffer"
  }
  set above [[$buffer findITerm A] getNet]
  if {[lsearch -exact $rerouted $above] < 0} {
    lappend rerouted $above
  }
  puts $report "  removed [$buffer getName] ([[$buffer getMaster] getName]), which drove [$net getName] alone, fed by [$above getName]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set ::locked_insts [lsearch -all -inline -exact -not $::locked_insts $buffer]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "pins moved: [expr {[llength $moves] / 4}], buffers removed: $removed, nets routed again: [llength $rerouted]"
close $report

# the removed buffers' sites stay empty until the fill is placed again
global_route -end_incremental
foreach inst $::locked_insts {
  $inst setPlacementStatus PLACED
}
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_clock_eco_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
puts "router markers after the BIST clock move: $markers"
if {$markers} {
  error "the BIST clock move left $markers router markers, see $::env(REPORTS_DIR)/5_5_clock_eco_drc.rpt"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_5_clock_eco.odb
write_def $::env(RESULTS_DIR)/5_5_clock_eco.def
