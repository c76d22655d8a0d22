# ECO 4's window shift held in track, as a change of a level's routed database as it stood before it
#
# The predictor's window shift registers took the register's value in idle, in track and at a search's
# start. Their enable reaches the sixteen registers through one gate, which holds them while the state
# is neither idle nor track (state[2] or state[1], with idle 0 and track 1) and no search starts. The
# ECO puts in its place a gate that also reads state[0], so that the registers hold while the state is
# not idle and no search starts, and so hold through track. The level names the gate (SHIFT_ECO_GATE,
# of SHIFT_ECO_MASTER), the new cell (SHIFT_ECO_CELL) and what each of its pins takes
# (SHIFT_ECO_PINS: PIN=old:PIN for a net of the old gate, PIN=net:NAME, or PIN=register:NAME for a
# register's Q). The gate must reach the sixteen registers' D pins alone, and the new gate must read
# all three state bits. Only the new gate moves; the nets at its pins are routed again.
foreach name {SHIFT_ECO_START SHIFT_ECO_STAGE SHIFT_ECO_GATE SHIFT_ECO_MASTER SHIFT_ECO_CELL SHIFT_ECO_PINS} {
  if {![info exists ::env($name)]} {
    error "shift_eco: $name is not set"
  }
}
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(SHIFT_ECO_START)
set ::parasitics placement
source $::env(FLOW_DIR)/tree_timing.tcl

set block [ord::get_db_block]
set stage $::env(SHIFT_ECO_STAGE)
set report [open $::env(REPORTS_DIR)/$stage.rpt w]

proc bare {name} {
  return [string map {\\ {}} $name]
}

proc is_register {inst} {
  return [string match {*dfrbp*} [[$inst getMaster] getName]]
}

proc register_name {inst} {
  return [lindex [split [bare [$inst getName]] $] 0]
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
    if {[is_register $inst] && [register_name $inst] eq $name} {
      return [[$inst findITerm Q] getNet]
    }
  }
  error "no register $name in the start database"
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
        if {[is_register $next] || [[$next getMaster] getType] eq "BLOCK"} {
          lappend ends "[register_name $next]/[[$load getMTerm] getName]"
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [lsort -unique $ends]
}

# registers that a net reads through at most DEPTH gates
proc sources_of {net depth} {
  set inst [driver $net]
  if {$inst eq "NULL"} {
    return {}
  }
  if {[is_register $inst]} {
    return [list [register_name $inst]]
  }
  if {$depth == 0} {
    return {}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[sources_of [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

# the gate, by its name in the start netlist, and what it reaches
set gate [$block findInst $::env(SHIFT_ECO_GATE)]
if {$gate eq "NULL" || [[$gate getMaster] getName] ne $::env(SHIFT_ECO_MASTER)} {
  error "the start database has no $::env(SHIFT_ECO_MASTER) $::env(SHIFT_ECO_GATE)"
}
set expected {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend expected "control.pred_window_shift\[$bit\]/D"
}
set reach [reach_of $gate]
if {$reach ne [lsort $expected]} {
  error "$::env(SHIFT_ECO_GATE) reaches [llength $reach] ends, not the window shift registers' sixteen D pins: [lrange $reach 0 5]"
}
puts $report "gate $::env(SHIFT_ECO_GATE) ($::env(SHIFT_ECO_MASTER)) reaches control.pred_window_shift\[15:0\]/D alone"

# the new gate's nets
set pins [dict create]
foreach item $::env(SHIFT_ECO_PINS) {
  if {![regexp {^([A-Z0-9_]+)=(old|net|register):(.+)$} $item -> pin kind name]} {
    error "shift_eco: cannot read pin $item"
  }
  switch $kind {
    old {
      set iterm [$gate findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$::env(SHIFT_ECO_GATE) has no net on pin $name"
      }
      set net [$iterm getNet]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "the start database has no net $name"
      }
    }
    register {
      set net [register_q $name]
    }
  }
  dict set pins $pin $net
}
set cell [[ord::get_db] findMaster $::env(SHIFT_ECO_CELL)]
if {$cell eq "NULL"} {
  error "no cell $::env(SHIFT_ECO_CELL)"
}
set read {}
dict for {pin net} $pins {
  set mterm [$cell findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "$::env(SHIFT_ECO_CELL) has no pin $pin"
  }
  if {[$mterm getIoType] eq "INPUT"} {
    set sources [sources_of $net 3]
    lappend read {*}$sources
    puts $report "  $pin [$net getName], from [join $sources {, }]"
  } else {
    puts $report "  $pin [$net getName]"
  }
}
foreach bit {0 1 2} {
  if {"control.state\[$bit\]" ni $read} {
    error "the new gate does not read control.state\[$bit\]"
  }
}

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
set hold [odb::dbInst_create $block $cell shift_eco_hold]
$hold setOrient $orient
$hold setLocation [lindex $location 0] [lindex $location 1]
$hold setPlacementStatus PLACED
dict for {pin net} $pins {
  [$hold findITerm $pin] connect $net
}
puts $report "shift_eco_hold ($::env(SHIFT_ECO_CELL)) in its place"

# only the new gate moves
detailed_placement
set box [$hold getBBox]
puts $report [format "placed at (%.2f, %.2f) um, the old gate at (%.2f, %.2f) um" [expr {[$box xMin] / 1000.0}] \
  [expr {[$box yMin] / 1000.0}] [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
set touched {}
dict for {pin net} $pins {
  if {$net ni $touched} {
    lappend touched $net
  }
}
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

detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
puts "router markers after the window shift ECO: $markers"
if {$markers} {
  error "the window shift ECO left $markers router markers, see $::env(REPORTS_DIR)/${stage}_drc.rpt"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
