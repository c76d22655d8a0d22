source $::env(FLOW_DIR)/setup.tcl
read_db $::env(START_DB)
source $::env(PATCH_CELLS)
set block [ord::get_db_block]

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# constraints and routing layers, as the flow's stages time the design
set ::parasitics placement
source $::env(FLOW_DIR)/tree_timing.tcl

# the router follows every change from here and routes again only the nets whose wires go
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental

# queries
# names in the database escape their brackets, as the flow's netlists do; the script looks them up bare
proc bare {name} {
  return [string map {\\ {}} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match {*dfrbp*} [[$inst getMaster] getName]]} {
    dict set registers [lindex [split [bare [$inst getName]] $] 0] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the start database"
  }
  return [dict get $::registers $name]
}

proc pin_net {name pin} {
  return [[[register $name] findITerm $pin] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nets that the patch joins
set port [dict create]
dict set port raw_valid [pin_net nco.raw_valid Q]
dict set port busy [pin_net predictor.busy Q]
dict set port cmd_valid [pin_net control.pred_cmd_valid Q]
dict set port e_alu [pin_net predictor.e_alu Q]
dict set port e_flag [pin_net predictor.e_flag Q]
dict set port flag_next [pin_net predictor.flag D]
dict set port command_wanted [pin_net control.command_wanted Q]
dict set port command_pending [pin_net control.command_pending Q]
dict set port lost_next [pin_net control.lost D]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set port "cmd\[$bit\]" [pin_net "control.pred_cmd\[$bit\]" Q]
  dict set port "state\[$bit\]" [pin_net "control.state\[$bit\]" Q]
  dict set port "state_next\[$bit\]" [pin_net "control.state\[$bit\]" D]
}
for {set bit 0} {$bit < 24} {incr bit} {
  dict set port "distance\[$bit\]" [pin_net "predictor.registers\[24\]\[$bit\]" Q]
}

# The coast entry has no net of its own name. It is the enable of the entry count register: the top
# bit's next state is its own Q and this enable, or the new count, and the enable reaches that gate
# inverted through buffers.
set gate [driver [pin_net "control.pred_now_index\[23\]" D]]
if {[[$gate getMaster] getName] ne "sg13g2_a21o_1"
    || [[$gate findITerm A1] getNet] ne [pin_net "control.pred_now_index\[23\]" Q]} {
  error "the entry count's top bit is not held by an a21o gate on its own Q"
}
set net [[$gate findITerm A2] getNet]
set inversions 0
while {[regexp {^sg13g2_(buf|inv)_} [[[driver $net] getMaster] getName] -> kind]} {
  if {$kind eq "inv"} {
    incr inversions
  }
  set net [[[driver $net] findITerm A] getNet]
}
if {$inversions % 2 != 1} {
  error "the coast entry reaches the entry count's hold gate in its true polarity"
}
dict set port enter_coast $net
puts "coast entry: [$net getName], from [[driver $net] getName]"

# The frame length reaches the predictor's operand mux and the timeout through shared gates (its bit
# 11 is always set and folds into them). Each bit's net that feeds both, and the two mux inputs that
# it feeds in the predictor alone (one for the length, one for the length shifted left by 8), are found
# by the registers at the end of each gate's fan-out.
array set reach {}
proc reach_of {inst} {
  set name [$inst getName]
  if {[info exists ::reach($name)]} {
    return $::reach($name)
  }
  set ::reach($name) {}
  set ends {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      lappend ends other
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[string match {*dfrbp*} [[$next getMaster] getName]] || [[$next getMaster] getType] eq "BLOCK"} {
        lappend ends [expr {[string match {predictor.operand_b*} [$next getName]] ? "operand" : "other"}]
      } else {
        lappend ends {*}[reach_of $next]
      }
    }
  }
  set ::reach($name) [lsort -unique $ends]
  return $::reach($name)
}

set length_loads [dict create]
for {set bit 0} {$bit < 12} {incr bit} {
  set queue [list [pin_net "registers.frame_len_value\[$bit\]" Q]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach load [$net getITerms] {
      set next [$load getInst]
      if {[$load isOutputSignal] || [string match {*dfrbp*} [[$next getMaster] getName]]} {
        continue
      }
      set ends [reach_of $next]
      if {$ends eq "operand"} {
        if {![dict exists $length_loads $net] || [lsearch -exact [dict get $length_loads $net] $load] < 0} {
          dict lappend length_loads $net $load
        }
      } elseif {[lsearch $ends operand] >= 0} {
        foreach iterm [$next getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend queue [$iterm getNet]
          }
        }
      }
    }
  }
}
if {[dict size $length_loads] != 11} {
  error "found [dict size $length_loads] frame length nets for the operand mux, expected 11"
}

# Each net's two mux inputs are those of bit k of the length and bit k + 8 of the shifted length. The
# bit is the one whose register reaches the net: bits 0 to 10 in turn, since bit 11 feeds every net.
set length_bits [dict create]
dict for {net loads} $length_loads {
  if {[llength $loads] != 2} {
    error "frame length net [$net getName] feeds [llength $loads] mux inputs, expected 2"
  }
  set sources {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set gate [driver $current]
    if {[string match {*dfrbp*} [[$gate getMaster] getName]]} {
      lappend sources [lindex [split [bare [$gate getName]] $] 0]
      continue
    }
    foreach iterm [$gate getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  set bits [lsearch -all -inline -not -exact [lsort -unique $sources] "registers.frame_len_value\[11\]"]
  if {[llength $bits] != 1 || ![regexp {\[(\d+)\]$} [lindex $bits 0] -> bit]} {
    error "frame length net [$net getName] comes from [lsort -unique $sources]"
  }
  dict set port "frame_len\[$bit\]" $net
  dict set length_bits $bit $loads
  puts "frame length bit $bit: [$net getName], mux inputs [lmap load $loads {format %s/%s [[$load getInst] getName] [[$load getMTerm] getName]}]"
}

# new cells, near what they join
set new_insts {}
set new_nets [dict create]
set touched {}
set flops {}
foreach cell $patch_cells {
  lassign $cell master name pins
  if {[dict exists $scan_twin $master]} {
    set master [dict get $scan_twin $master]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [escaped $name]]
    lappend flops $inst
  } else {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [escaped "eco1_$name"]]
  }
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    if {$net_name in {clk rst_n}} {
      continue
    }
    if {[dict exists $port $net_name]} {
      set net [dict get $port $net_name]
    } elseif {[dict exists $new_nets $net_name]} {
      set net [dict get $new_nets $net_name]
    } else {
      set net [odb::dbNet_create $block [escaped "eco1_$net_name"]]
      dict set new_nets $net_name $net
    }
    [$inst findITerm $pin] connect $net
    lappend touched $net
  }
}
puts "[llength $new_insts] cells added, [llength $flops] of them registers"

# new next states of the flag, lost and state registers, and the held frame length into the mux
proc redirect {iterm net} {
  lappend ::touched [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}
redirect [[register predictor.flag] findITerm D] [dict get $new_nets flag_d]
redirect [[register control.lost] findITerm D] [dict get $new_nets lost_d]
for {set bit 0} {$bit < 3} {incr bit} {
  redirect [[register "control.state\[$bit\]"] findITerm D] [dict get $new_nets "state_d\[$bit\]"]
}
dict for {bit loads} $length_bits {
  foreach load $loads {
    redirect $load [dict get $new_nets "frame_len_q\[$bit\]"]
  }
}

# The patch reads each start net through a buffer of its own, so that the repair below can size and
# buffer the patch's wires while every start net and cell stays as it is.
set buffered 0
dict for {name net} $port {
  if {$name in {flag_next lost_next} || [string match {state_next*} $name]} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "eco1_read_$buffered"]
  set copy [odb::dbNet_create $block "eco1_read_$buffered"]
  incr buffered
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_insts [$iterm getInst]] >= 0} {
      $iterm disconnect
      $iterm connect $copy
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $copy
  lappend new_insts $buffer
  lappend touched $copy
}
puts "start nets read through buffers: $buffered"

# First places, by what each new cell drives. Drawn to the mean of their pins, the cells spread along
# the band between the sample counter, the frame length register and the predictor, with long wires
# through its most crowded part, and routing did not end clean there. So the patch is kept in three
# groups instead: the held frame length and its hold logic beside the operand mux inputs that it
# feeds, the lost exit beside the control state, and the rest beside the predictor's distance and
# flag registers. A cell whose outputs reach one group's registers or outputs alone joins it, any
# other the predictor's. Each buffer that reads a start net stands beside that net's driver.
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}

proc mean_of {insts} {
  set xs [lmap inst $insts {lindex [centre $inst] 0}]
  set ys [lmap inst $insts {lindex [centre $inst] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set length_inputs {}
dict for {bit loads} $length_bits {
  foreach load $loads {
    lappend length_inputs [$load getInst]
  }
}
set group_place [dict create \
  length [mean_of $length_inputs] \
  lost [mean_of [list [register control.lost] [register "control.state\[0\]"] [register "control.state\[1\]"] [register "control.state\[2\]"]]] \
  predictor [mean_of [concat [list [register predictor.flag]] [lmap bit {0 6 12 18 23} {register "predictor.registers\[24\]\[$bit\]"}]]]]

array set group_of {}
proc group_of {inst} {
  set name [$inst getName]
  if {[info exists ::group_of($name)]} {
    return $::group_of($name)
  }
  set ::group_of($name) predictor
  if {[string match {predictor.frame_len_q*} [bare $name]]} {
    return [set ::group_of($name) length]
  }
  if {[string match {*dfrbp*} [[$inst getMaster] getName]]} {
    return predictor
  }
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set next [$load getInst]
      if {[$load isOutputSignal]} {
        continue
      }
      if {[dict exists $::is_new [$next getName]]} {
        lappend groups [group_of $next]
      } elseif {[$next getName] eq [[register control.lost] getName] || [string match {control.state\\\[*} [$next getName]]} {
        lappend groups lost
      } else {
        lappend groups predictor
      }
    }
  }
  set groups [lsort -unique $groups]
  return [set ::group_of($name) [expr {[llength $groups] == 1 ? [lindex $groups 0] : "predictor"}]]
}

set fixed_centre [dict create]
foreach inst $new_insts {
  if {[string match {eco1_read_*} [$inst getName]]} {
    set place [centre [driver [[$inst findITerm A] getNet]]]
  } else {
    set place [dict get $group_place [group_of $inst]]
  }
  $inst setLocation {*}$place
  dict set fixed_centre $inst $place
}
set counts [dict create]
foreach inst $new_insts {
  if {![string match {eco1_read_*} [$inst getName]]} {
    dict incr counts [group_of $inst]
  }
}
puts "new cells by group: $counts, group places: $group_place"

# Each new cell, widest first, takes the run of adjacent fill cells nearest to its first place that
# is wide enough for it and a few spare sites, at the run's point nearest to that place, and the fill
# under it and its spare sites comes out. The rows have no run of empty sites otherwise. The spare
# sites let the repair below size a cell up in place; they are filled again at the end.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set origin [$box xMin]
  if {[dict exists $rows [$box yMin]]} {
    set origin [expr {min($origin, [lindex [dict get $rows [$box yMin]] 2])}]
  }
  dict set rows [$box yMin] [list [$row getOrient] [[$row getSite] getWidth] $origin]
}
set row_height [[[lindex [$block getRows] 0] getBBox] getDY]
set row_base [tcl::mathfunc::min {*}[dict keys $rows]]
set fill_removed 0

proc place_in_fill {insts spare_sites} {
  set block [ord::get_db_block]
  set fill_by_row [dict create]
  foreach inst [$block getInsts] {
    if {[string match {sg13g2_fill_*} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set runs [dict create]
  dict for {y cells} $fill_by_row {
    set start ""
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1
      if {$start ne "" && $x0 == $end} {
        set end $x1
        continue
      }
      if {$start ne ""} {
        dict lappend runs $y [list $start $end]
      }
      set start $x0
      set end $x1
    }
    if {$start ne ""} {
      dict lappend runs $y [list $start $end]
    }
  }

  set taken {}
  foreach entry [lsort -decreasing -integer -index 1 [lmap inst $insts {list $inst [[$inst getMaster] getWidth]}]] {
    lassign $entry inst width
    lassign [$inst getLocation] tx ty
    set best ""
    set best_distance 0
    set index [expr {($ty - $::row_base) / $::row_height}]
    for {set step 0} {$step < 400} {incr step} {
      if {$best ne "" && ($step - 1) * $::row_height > $best_distance} {
        break
      }
      foreach y [lsort -unique [list [expr {$::row_base + ($index - $step) * $::row_height}] [expr {$::row_base + ($index + $step) * $::row_height}]]] {
        if {![dict exists $runs $y]} {
          continue
        }
        lassign [dict get $::rows $y] orient site origin
        set room [expr {$width + $spare_sites * $site}]
        foreach run [dict get $runs $y] {
          lassign $run x0 x1
          if {$x1 - $x0 < $room} {
            continue
          }
          set x [expr {min(max($tx, $x0), $x1 - $room)}]
          set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
          if {$x + $room > $x1} {
            set x [expr {$x - $site}]
          }
          if {$x < $x0} {
            continue
          }
          set far [expr {abs($x - $tx) + abs($y - $ty)}]
          if {$best eq "" || $far < $best_distance} {
            set best [list $y $run $x $room]
            set best_distance $far
          }
        }
      }
    }
    if {$best eq ""} {
      error "no fill run wide enough for [$inst getName]"
    }
    lassign $best y run x room
    set kept [lsearch -all -inline -not -exact [dict get $runs $y] $run]
    lassign $run x0 x1
    if {$x - $x0 > 0} {
      lappend kept [list $x0 $x]
    }
    if {$x1 - $x - $room > 0} {
      lappend kept [list [expr {$x + $room}] $x1]
    }
    dict set runs $y $kept
    $inst setOrient [lindex [dict get $::rows $y] 0]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend taken [list $y $x [expr {$x + $room}]]
  }

  set removed [dict create]
  foreach place $taken {
    lassign $place y x0 x1
    foreach cell [dict get $fill_by_row $y] {
      lassign $cell f0 f1 inst
      if {$f1 > $x0 && $f0 < $x1} {
        dict set removed [$inst getName] $inst
      }
    }
  }
  dict for {name inst} $removed {
    odb::dbInst_destroy $inst
  }
  incr ::fill_removed [dict size $removed]
}

place_in_fill $new_insts 2
puts "fill cells removed: $fill_removed"

# clock, reset and scan enable of each new register: the nearest net of each kind with room for one
# more load. Clock leaves are the core clock's; resets and enables are those of the predictor's and
# control's registers, which share the core reset.
proc nearest_with_room {place candidates} {
  set best NULL
  set best_distance 0
  foreach net $candidates {
    if {[load_count $net] >= 8} {
      continue
    }
    set far [distance $place [centre [driver $net]]]
    if {$best eq "NULL" || $far < $best_distance} {
      set best $net
      set best_distance $far
    }
  }
  if {$best eq "NULL"} {
    error "no net with room near $place"
  }
  return $best
}
set leaves {}
set resets {}
set enables {}
foreach net [$block getNets] {
  if {[string match {clknet_leaf_*_core_clk} [$net getName]]} {
    lappend leaves $net
  }
}
dict for {name inst} $registers {
  if {[string match {predictor.*} $name] || [string match {control.*} $name]} {
    lappend resets [[$inst findITerm RESET_B] getNet]
    lappend enables [[$inst findITerm SCE] getNet]
  }
}
# sorted by name, so that a tie in distance goes the same way in every run
proc by_name {nets} {
  set named [dict create]
  foreach net $nets {
    dict set named [$net getName] $net
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}
set resets [by_name $resets]
set enables [by_name $enables]
foreach flop $flops {
  set place [centre $flop]
  foreach {pin candidates} [list CLK $leaves RESET_B $resets SCE $enables] {
    set net [nearest_with_room $place $candidates]
    [$flop findITerm $pin] connect $net
    lappend touched $net
  }
}

# The new registers join the scan chain of the start register nearest to them, as one run ahead of
# that register, in the order of a walk from nearest to nearest.
set xs {}
set ys {}
foreach flop $flops {
  lassign [centre $flop] x y
  lappend xs $x
  lappend ys $y
}
set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set next_register NULL
dict for {name inst} $registers {
  if {[[$inst findITerm CLK] getNet] ne "NULL" && [string match {clknet_leaf_*_core_clk} [[[$inst findITerm CLK] getNet] getName]]
      && [string match {sg13g2_sdf*} [[$inst getMaster] getName]]
      && ($next_register eq "NULL" || [distance [centre $inst] $middle] < [distance [centre $next_register] $middle])} {
    set next_register $inst
  }
}
set scan_in [[$next_register findITerm SCD] getNet]
set order {}
set left $flops
set place [centre [driver $scan_in]]
while {[llength $left]} {
  set best [lindex $left 0]
  foreach flop $left {
    if {[distance [centre $flop] $place] < [distance [centre $best] $place]} {
      set best $flop
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  set place [centre $best]
}
set net $scan_in
foreach flop $order {
  [$flop findITerm SCD] connect $net
  lappend touched $net
  set net [[$flop findITerm Q] getNet]
}
redirect [$next_register findITerm SCD] $net

# the chain that now holds them, followed to its scan output through the buffers of its links
proc chain_step {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set further {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [bare [$bterm getName]] -> chain]} {
          return [list port $chain]
        }
      }
      foreach load [$current getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SCD"} {
          return [list register $inst]
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
              lappend further [$iterm getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  error "the scan chain stops at [$net getName]"
}
set step [list register $next_register]
while {[lindex $step 0] eq "register"} {
  set step [chain_step [[[lindex $step 1] findITerm Q] getNet]]
}
set chain [lindex $step 1]
set report [open $::env(START_CHAINS)]
set lines [split [string trimright [read $report] "\n"] "\n"]
close $report
set report [open $::env(REPORTS_DIR)/3_2_scan_chains.rpt w]
foreach line $lines {
  if {[regexp {^(\d+)(\s+)(\S+)(\s+)(\d+)(.*)$} $line -> index gap clock gap2 length rest] && $index == $chain} {
    set line [format "%-6s %-9s %6d%s" $index $clock [expr {$length + [llength $flops]}] $rest]
  }
  puts $report $line
}
close $report
puts "[llength $flops] registers join scan chain $chain ahead of [$next_register getName]"

# Timing of the patch, at its places, with every start cell and net held. The patch's wires span the
# band from the sample counter to the predictor's registers, and at the sizes that synthesis gave
# them without wires the first routed try missed setup by 42 ns.
set touched_names [lsort -unique [lmap net $touched {$net getName}]]
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set sizes [dict create]
foreach inst $new_insts {
  dict set sizes [$inst getName] [[$inst getMaster] getWidth]
}
repair_design -slew_margin 10 -cap_margin 15
repair_timing -setup -setup_margin 0.1 -skip_cell_moves -skip_placing_again -skip_last_gasp -max_passes 50
repair_timing -hold -hold_margin 0.02 -skip_cell_moves -skip_placing_again
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# cells that the repair added, and cells that it sized past their spare sites, take places in the
# fill; the repair also took some buffers out again, so the lists are drawn anew from the database
set new_insts {}
set replace {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] || [string match {sg13g2_fill_*} [[$inst getMaster] getName]]} {
    continue
  }
  lappend new_insts $inst
  if {![dict exists $is_new $name]} {
    dict set is_new $name 1
    lappend replace $inst
  } elseif {[[$inst getMaster] getWidth] > [dict get $sizes $name] + 2 * [lindex [dict get $rows [lindex [$inst getLocation] 1]] 1]} {
    lappend replace $inst
  }
}
if {[llength $replace]} {
  place_in_fill $replace 0
}
puts "repair: [llength $replace] cells placed again or added, [llength $new_insts] new cells in all, fill cells removed: $fill_removed"

# every start cell stays where it is, and the new ones are already legal
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $new_insts {
  if {[dict exists $fixed_centre $inst]} {
    set moved [expr {max($moved, [distance [$inst getLocation] [dict get $fixed_centre $inst]])}]
  }
}
puts "new cells placed, farthest [expr {$moved / 1000.0}] um from their first places"
set spread [dict create]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  dict incr spread "[expr {$x / 100000 * 100}],[expr {$y / 100000 * 100}]"
}
puts "new cells by 100 um square (x,y: count): $spread"

# only the touched nets are routed again
set touched {}
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [$iterm getNet]
    }
  }
}
set touched [by_name $touched]
foreach net $touched {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
puts "router markers after the ECO: $markers, nets routed again: [llength $touched]"

# The router ends its iterations with a few shorts left where the patch's wires cross the band's
# busiest part; a second call starts again from those and has cleared them.
if {$markers} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1
  set markers [detailed_route_num_drvs]
  puts "router markers after the second pass: $markers"
}
if {$markers} {
  write_db $::env(RESULTS_DIR)/5_5_eco_failed.odb
  error "the ECO left $markers router markers, see $::env(REPORTS_DIR)/5_5_eco_drc.rpt"
}

# Setup on the routed patch missed by up to 4 ns on the sign-off extraction's wires: its ripple
# comparisons reach across the band. Timing is repaired on extracted wires with every start cell and
# net held and locked, so that only the patch's cells are sized, buffered, placed and routed again.
# The fill comes out for that, since the rows have no other room, and all of it goes back below.
remove_fillers
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
repair_routed_timing -setup_margin 0.05 -skip_layers \
  -repair_args {-skip_cell_moves -skip_placing_again -skip_last_gasp} \
  -hold_args {-skip_cell_moves -skip_placing_again} -design_args {-cap_margin 15 -slew_margin 10} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 0
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt
set markers [detailed_route_num_drvs]
puts "router markers after the timing repair: $markers"
if {$markers} {
  error "the timing repair left $markers router markers, see $::env(REPORTS_DIR)/5_5_eco_drc.rpt"
}

# fill back, as the fill stage placed it
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_5_antenna.rpt]
puts "antenna violations on the wires: $violations"

write_db $::env(RESULTS_DIR)/5_4_fill.odb
