# ECO 4's window shift held through track, as a change of the routed and filled database of the final
# revision with ECOs 1 and 4 before it
#
# The predictor's window shift registers took the register's value in idle, in track and at a search's
# start. Their enable reaches the sixteen registers through one gate, a nand2 of "state is neither
# idle nor track" (state[2] or state[1], with idle 0 and track 1) and "no search starts". The ECO makes
# that gate an o21ai with state[0] as its second OR input, so it reads "state is not idle" and the
# registers hold through track. Only the new gate moves; the four nets at its pins are routed again.
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/5_4_fill.odb
set ::parasitics placement
source $::env(FLOW_DIR)/tree_timing.tcl

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_5_shift_eco.rpt w]

proc bare {name} {
  return [string map {\\ {}} $name]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc register_q {name} {
  foreach inst [$::block getInsts] {
    if {[lindex [split [bare [$inst getName]] $] 0] eq $name && [string match {*dfrbp*} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Q] getNet]
    }
  }
  error "no register $name in the start database"
}

# the register at the end of a chain of buffers and inverters, and the number of inversions on the way
proc source_of {net} {
  set inversions 0
  while {1} {
    set inst [driver $net]
    if {$inst eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      if {$kind eq "inv"} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list $net $inversions]
  }
}

# registers at the end of an instance's fan-out
proc reach_of {inst} {
  set ends {}
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue]} {
    set here [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$here getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        lappend ends "port [$net getName]"
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[string match {*dfrbp*} [[$next getMaster] getName]] || [[$next getMaster] getType] eq "BLOCK"} {
          lappend ends "[lindex [split [bare [$next getName]] $] 0]/[[$load getMTerm] getName]"
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [lsort -unique $ends]
}

# the gate, by its name in the start netlist, and checked by what it reads and what it reaches
set gate [$block findInst _090832_]
if {$gate eq "NULL" || [[$gate getMaster] getName] ne "sg13g2_nand2_1"} {
  error "the start database has no nand2 _090832_"
}
set expected {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend expected "control.pred_window_shift\[$bit\]/D"
}
set reach [reach_of $gate]
if {$reach ne [lsort $expected]} {
  error "_090832_ reaches [llength $reach] ends, not the window shift registers' sixteen D pins: [lrange $reach 0 5]"
}
set net_a [[$gate findITerm A] getNet]
set net_b [[$gate findITerm B] getNet]
set net_y [[$gate findITerm Y] getNet]
set decode [driver $net_a]
if {[[$decode getMaster] getName] ni {sg13g2_nand2_1 sg13g2_nand2_2}} {
  error "the gate's input A is not a nand2 of the state bits"
}
set bits {}
foreach pin {A B} {
  lassign [source_of [[$decode findITerm $pin] getNet]] net inversions
  if {$inversions % 2 != 1} {
    error "state decode input $pin reaches its register uninverted"
  }
  lappend bits [bare [$net getName]]
}
if {[lsort $bits] ne [list "control.state\[1\]" "control.state\[2\]"]} {
  error "the gate's input A decodes $bits, not state\[2\] or state\[1\]"
}
set state0 [register_q "control.state\[0\]"]
puts $report "gate _090832_ (sg13g2_nand2_1): A [$net_a getName] = state\[2\] | state\[1\], B [$net_b getName], Y [$net_y getName]"
puts $report "reaches: control.pred_window_shift\[15:0\]/D"

remove_fillers
source $::env(FLOW_DIR)/global_route.tcl
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ne $gate} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

set location [$gate getLocation]
set orient [$gate getOrient]
odb::dbInst_destroy $gate
set hold [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_o21ai_1] shift_eco_hold]
$hold setOrient $orient
$hold setLocation [lindex $location 0] [lindex $location 1]
$hold setPlacementStatus PLACED
[$hold findITerm A1] connect $net_a
[$hold findITerm A2] connect $state0
[$hold findITerm B1] connect $net_b
[$hold findITerm Y] connect $net_y
puts $report "shift_eco_hold (sg13g2_o21ai_1): A1 [$net_a getName], A2 [$state0 getName], B1 [$net_b getName], Y [$net_y getName]"

# only the new gate moves
detailed_placement
set box [$hold getBBox]
puts $report [format "placed at (%.2f, %.2f) um, start gate at (%.2f, %.2f) um" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
  [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
set touched [list $net_a $net_b $net_y $state0]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
puts $report "nets routed again: [join [lmap net $touched {$net getName}] {, }]"
close $report

detailed_route -output_drc $::env(REPORTS_DIR)/5_5_shift_eco_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
puts "router markers after the window shift ECO: $markers"
if {$markers} {
  error "the window shift ECO left $markers router markers, see $::env(REPORTS_DIR)/5_5_shift_eco_drc.rpt"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_5_shift_eco.odb
write_def $::env(RESULTS_DIR)/5_5_shift_eco.def
