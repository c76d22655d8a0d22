source $::env(FLOW_DIR)/setup.tcl
read_db $::env(START_DB)
source $::env(PATCH_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# signal and clock layers before any routing, as the flow's stages set them
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock Metal4-Metal5
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# queries
# names in the database escape their brackets, as the flow's netlists do
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "no cell $name in the start database"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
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

# an existing net, named by the register, cell or port that drives it
proc existing_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    register - cell {
      set net [[[find_inst $name] findITerm $pin] getNet]
    }
    port {
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL"} {
        set bterm [[ord::get_db_block] findBTerm [escaped $name]]
      }
      set net [$bterm getNet]
    }
    default {
      error "unknown reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "no net at $reference"
  }
  return $net
}

set new_nets [dict create]
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create [ord::get_db_block] [escaped eco1_net_$name]]
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}

# patch cells
# New registers take the scan twin of the synthesized flop and its name, so that sign-off pairs them
# with the resynthesized RTL. Gates are named apart from every net.
set new_insts {}
set flops {}
set reads [dict create]
set like [dict create]
set is_new [dict create]
set patch_inst [dict create]
foreach cell $patch_cells {
  lassign $cell master name pins
  if {[dict exists $scan_twin $master]} {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] [escaped $name]]
    lappend flops $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped eco1_cell_$name]]
  }
  lappend new_insts $inst
  dict set is_new [$inst getName] $name
  dict set patch_inst $name $inst
  foreach {pin net} $pins {
    if {[llength $net] > 1 && [lindex $net 0] eq "like"} {
      dict set like $inst $pin [lindex $net 2]
      continue
    }
    if {[llength $net] > 1} {
      set net_object [existing_net $net]
      dict lappend reads [$net_object getName] [$inst findITerm $pin]
    } else {
      set net_object [new_net $net]
    }
    [$inst findITerm $pin] connect $net_object
  }
}
puts "patch: [llength $new_insts] cells, [llength $flops] of them registers"

# rewired pins of start cells; the nets they leave are swept below
set left_net_names {}
set rewired_cells {}
foreach entry $changed_pins {
  lassign $entry name pin net
  set iterm [[find_inst $name] findITerm $pin]
  lappend left_net_names [[$iterm getNet] getName]
  $iterm disconnect
  if {[llength $net] > 1} {
    set net_object [existing_net $net]
    dict lappend reads [$net_object getName] $iterm
  } else {
    set net_object [new_net $net]
  }
  $iterm connect $net_object
  lappend rewired_cells [find_inst $name]
}
puts "rewired pins of start cells: [llength $changed_pins]"

# Logic that only the old next states read is swept: a gate whose outputs drive nothing goes, and the
# walk goes on through its inputs.
set swept {}
set queue $left_net_names
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [load_count $net] > 0} {
    continue
  }
  set inst [driver $net]
  if {$inst ne "NULL"} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [string match {sg13g2_*lgcp*} [$master getName]]} {
      continue
    }
    set driven 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
        set driven 1
      }
    }
    if {$driven} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
        lappend left_net_names [[$iterm getNet] getName]
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "cells swept from the old next states: [llength $swept]"

# Each existing net that the patch reads gets one buffer beside its driver, and the patch reads the
# buffer, so that the start net keeps its wire and sees one small load. Nets read by rewired pins of
# start cells stay as they are, since those pins sat on such a net before.
set tap_index 0
set taps [dict create]
set buffer_master [$db findMaster sg13g2_buf_2]
dict for {net_name iterms} $reads {
  set net [$block findNet $net_name]
  set patch_loads [lmap iterm $iterms {expr {[dict exists $is_new [[$iterm getInst] getName]] ? $iterm : [continue]}}]
  if {![llength $patch_loads]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master eco1_tap_$tap_index]
  set copy [odb::dbNet_create $block eco1_tap_net_$tap_index]
  incr tap_index
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $copy
  foreach iterm $patch_loads {
    $iterm disconnect
    $iterm connect $copy
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    set place [lmap value [list [[[lindex [$net getBTerms] 0] getBBox] xMin] [[[lindex [$net getBTerms] 0] getBBox] yMin]] {expr {$value}}]
  } else {
    set place [centre $source]
  }
  dict set taps $buffer $place
  lappend new_insts $buffer
  dict set is_new [$buffer getName] tap
}
puts "start nets read through buffers: $tap_index"

# groups
# Each register of the patch and the logic of its cone form a group, and a bus's bits share one. A
# group stands at the centre of the start registers and cells that it reads and of the start
# registers whose next state it drives. A group that joins only other groups stands at their centre
# weighted by the nets between them, so a count goes beside the compare that reads all its bits and
# not beside the strobes that drive it.
proc group_name {register} {
  return [regsub {\[\d+\]$} [lindex [split $register $] 0] {}]
}
set group_of [dict create]
foreach {cell register} $patch_owner {
  dict set group_of [dict get $patch_inst $cell] [group_name $register]
}

set anchors [dict create]
set links [dict create]
foreach inst [dict keys $group_of] {
  set group [dict get $group_of $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[dict exists $taps $neighbour]} {
        dict lappend anchors $group [centre [driver [[$neighbour findITerm A] getNet]]]
      } elseif {[dict exists $group_of $neighbour]} {
        if {[dict get $group_of $neighbour] ne $group} {
          dict lappend links $group [list [dict get $group_of $neighbour] [$net getName]]
        }
      } elseif {![dict exists $is_new [$neighbour getName]]} {
        dict lappend anchors $group [centre $neighbour]
      }
    }
  }
}

# A group stands at the point of its anchors, clear of macros and blockages, with the least
# Manhattan wire to all of them. Their mean would not serve: the distance register's bits lie south
# of, beside and north of the snapshot pair, so the mean falls inside a macro, and the group spilled
# into the snapshot channel, whose mouth then overflowed.
# Macros and blockages keep a halo of 30 um for the new cells: the snapshot channel and the gaps
# between the macros carry the band's busiest wires, and a group placed there overflowed them.
set halo [expr {30 * $dbu}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc clear {point} {
  lassign $point x y
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

proc centre_of {points} {
  set best ""
  set candidates {}
  foreach point [lsort -unique $points] {
    if {[clear $point]} {
      lappend candidates $point
    }
  }
  if {![llength $candidates]} {
    set candidates [lsort -unique $points]
  }
  foreach candidate $candidates {
    set total 0
    foreach point $points {
      incr total [distance $candidate $point]
    }
    if {$best eq "" || $total < $best_total} {
      set best $candidate
      set best_total $total
    }
  }
  return $best
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set group_place [dict create]
foreach group [lsort -unique [dict values $group_of]] {
  if {[dict exists $anchors $group]} {
    dict set group_place $group [centre_of [lsort -unique [dict get $anchors $group]]]
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach group [lsort -unique [dict values $group_of]] {
    if {[dict exists $group_place $group] || ![dict exists $links $group]} {
      continue
    }
    set placed {}
    foreach link [lsort -unique [dict get $links $group]] {
      if {[dict exists $group_place [lindex $link 0]]} {
        lappend placed [dict get $group_place [lindex $link 0]]
      }
    }
    if {[llength $placed]} {
      dict set group_place $group [centre_of $placed]
    }
  }
}
dict for {group place} $group_place {
  puts [format "group %-28s at (%.1f, %.1f) um" $group [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
}

set target [dict create]
foreach inst $new_insts {
  if {[dict exists $taps $inst]} {
    set place [dict get $taps $inst]
  } else {
    set group [dict get $group_of $inst]
    if {![dict exists $group_place $group]} {
      error "group $group reads nothing placed"
    }
    set place [dict get $group_place $group]
  }
  dict set target $inst $place
}

# clock, reset and scan enable of each new register: the nearest net of its twin's kind with room for
# one more load, so that no leaf passes the library's fanout limit of 8
proc tree_nets {net} {
  # up through buffers to the root, then every net below it through buffers
  while {1} {
    set source [driver $net]
    if {$source eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$source getMaster] getName]]} {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set below [[$inst findITerm X] getNet]
        if {$below ne "NULL" && [lsearch -exact $nets $below] < 0} {
          lappend nets $below
          lappend queue $below
        }
      }
    }
  }
  return $nets
}

proc nearest_with_room {place candidates limit} {
  set best NULL
  foreach net $candidates {
    if {[load_count $net] >= $limit} {
      continue
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      continue
    }
    set far [distance $place [centre $source]]
    if {$best eq "NULL" || $far < $best_distance || ($far == $best_distance && [$net getName] < [$best getName])} {
      set best $net
      set best_distance $far
    }
  }
  if {$best eq "NULL"} {
    error "no net with room near $place"
  }
  return $best
}

set clock_leaves [dict create]
set scan_enables {}
foreach inst [$block getInsts] {
  if {[string match {sg13g2_sdf*} [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} {
      lappend scan_enables $net
    }
  }
}
set scan_enables [lsort -unique $scan_enables]
set reset_trees [dict create]
set new_sinks {}
foreach flop $flops {
  set place [dict get $target $flop]
  set twin [find_inst [dict get $like $flop CLK]]
  set twin_clock [[$twin findITerm CLK] getNet]
  if {![regexp {^clknet_leaf_\d+_(.*)$} [$twin_clock getName] -> root]} {
    error "[$twin getName] is clocked by [$twin_clock getName], no leaf of a tree"
  }
  if {![dict exists $clock_leaves $root]} {
    dict set clock_leaves $root {}
    foreach net [$block getNets] {
      if {[string match "clknet_leaf_*_$root" [$net getName]]} {
        dict lappend clock_leaves $root $net
      }
    }
  }
  set leaf [nearest_with_room $place [dict get $clock_leaves $root] 8]
  [$flop findITerm CLK] connect $leaf
  lappend new_sinks [list $flop $leaf]

  # The register moves towards its leaf buffer until it is within 25 um of it: a leaf's sinks lie
  # within 100 um of one another, and a long clock wire to a far sink breaks the slew limit, as the
  # final's in-place attempts found.
  set source [centre [driver $leaf]]
  set far [distance $place $source]
  set reach [expr {25 * $dbu}]
  if {$far > $reach} {
    set share [expr {double($far - $reach) / $far}]
    set place [list [expr {round([lindex $place 0] + $share * ([lindex $source 0] - [lindex $place 0]))}] \
      [expr {round([lindex $place 1] + $share * ([lindex $source 1] - [lindex $place 1]))}]]
    dict set target $flop $place
  }

  set reset_twin [find_inst [dict get $like $flop RESET_B]]
  set reset_net [[$reset_twin findITerm RESET_B] getNet]
  if {![dict exists $reset_trees [$reset_net getName]]} {
    dict set reset_trees [$reset_net getName] [tree_nets $reset_net]
  }
  [$flop findITerm RESET_B] connect [nearest_with_room $place [dict get $reset_trees [$reset_net getName]] 8]
  [$flop findITerm SCE] connect [nearest_with_room $place $scan_enables 8]
}
foreach sink $new_sinks {
  lassign $sink flop leaf
  puts "clock sink [$flop getName] on [$leaf getName] ([load_count $leaf] loads)"
}

# legal places
# Fill comes out for the legalization and goes back wherever no new cell covers it, under its own
# name, so only the fill under new cells is removed. Every start cell is locked meanwhile, so only the
# new cells move.
proc fill_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {sg13g2_fill_*} [[$inst getMaster] getName]]} {
      lappend record [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $record
}

# New cells fill no 20 um bin past 70 % of its sites: the band is at about 63 %, and groups packed
# to 80 % made global routing overflow around them.
set density_cap 0.70

# Each cell, widest first, takes the free sites nearest to its place (its centre where it is already
# legal), so a group fills the gaps around its centroid; the detailed placer then only checks it.
# Left to the detailed placer, 400 cells put on a few points moved up to 940 um.
proc take_free_sites {cells} {
  set block [ord::get_db_block]
  set moving [dict create]
  foreach inst $cells {
    dict set moving $inst 1
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
  set base [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]

  # taken spans of each row line: cells that stay, macros and placement blockages
  set taken [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving $inst] && [$inst getPlacementStatus] ne "NONE"} {
      lappend boxes [$inst getBBox]
    }
  }
  set boxes [lmap box $boxes {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  lappend boxes {*}$::obstacles
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    set first [expr {max(0, ($y_min - $base) / $height)}]
    set last [expr {($y_max - 1 - $base) / $height}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend taken [expr {$base + $index * $height}] [list $x_min $x_max]
    }
  }
  set free {}
  foreach row $rows {
    lassign $row y0 y1 x0 x1 site orient
    set spans {}
    set start $x0
    if {[dict exists $taken $y0]} {
      foreach span [lsort -integer -index 0 [dict get $taken $y0]] {
        lassign $span a b
        if {$b <= $start || $a >= $x1} {
          continue
        }
        if {$a > $start} {
          lappend spans [list $start $a]
        }
        set start [expr {max($start, $b)}]
      }
    }
    if {$start < $x1} {
      lappend spans [list $start $x1]
    }
    lappend free [list $y0 $x0 $site $orient $spans]
  }

  # site area and cell area of each 20 um bin, so that no bin is filled past the cap
  set bin [expr {20 * [$block getDbUnitsPerMicron]}]
  set row_area [dict create]
  foreach row $rows {
    lassign $row y0 y1 x0 x1
    for {set x [expr {$x0 / $bin * $bin}]} {$x < $x1} {incr x $bin} {
      set key "[expr {$x / $bin}],[expr {$y0 / $bin}]"
      dict incr row_area $key [expr {(min($x + $bin, $x1) - max($x, $x0)) * ($y1 - $y0)}]
    }
  }
  set used [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $moving $inst] && [$inst getPlacementStatus] ne "NONE" && [[$inst getMaster] getType] ne "BLOCK"} {
      lassign [centre $inst] x y
      dict incr used "[expr {$x / $bin}],[expr {$y / $bin}]" [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
  }

  set order [lsort -integer -decreasing -index 1 [lmap inst $cells {list $inst [[$inst getMaster] getWidth]}]]
  foreach entry $order {
    lassign $entry inst width
    lassign [centre $inst] tx ty
    set best ""
    foreach index [lsort -integer -index 1 [lmap row $free {list [incr counter] [expr {abs([lindex $row 0] + $height / 2 - $ty)}]}]] {
      lassign $index position row_distance
      if {$best ne "" && $row_distance >= $best_cost} {
        break
      }
      lassign [lindex $free [expr {$position - 1}]] y0 x0 site orient spans
      set span_index 0
      foreach span $spans {
        lassign $span a b
        if {$b - $a >= $width} {
          # the place nearest the target, and the nearest one in each bin along the span
          set nearest [expr {min(max($tx - $width / 2, $a), $b - $width)}]
          set candidates [list $nearest]
          for {set step 1} {$step <= 10} {incr step} {
            lappend candidates [expr {$nearest - $step * $bin}] [expr {$nearest + $step * $bin}]
          }
          foreach x $candidates {
            if {$x < $a || $x + $width > $b} {
              continue
            }
            set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
            if {$x + $width > $b} {
              set x [expr {$x - $site}]
            }
            set key "[expr {($x + $width / 2) / $bin}],[expr {($y0 + $height / 2) / $bin}]"
            set area [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
            if {$x >= $a && [dict exists $row_area $key] && $area + $width * $height <= $::density_cap * [dict get $row_area $key]} {
              set cost [expr {abs($x + $width / 2 - $tx) + $row_distance}]
              if {$best eq "" || $cost < $best_cost} {
                set best [list [expr {$position - 1}] $span_index $x]
                set best_cost $cost
              }
            }
          }
        }
        incr span_index
      }
    }
    unset -nocomplain counter
    if {$best eq ""} {
      error "no free sites for [$inst getName]"
    }
    lassign $best position span_index x
    lassign [lindex $free $position] y0 x0 site orient spans
    lassign [lindex $spans $span_index] a b
    set pieces {}
    if {$x > $a} {
      lappend pieces [list $a $x]
    }
    if {$b > $x + $width} {
      lappend pieces [list [expr {$x + $width}] $b]
    }
    set spans [lreplace $spans $span_index $span_index {*}$pieces]
    dict incr used "[expr {($x + $width / 2) / $bin}],[expr {($y0 + $height / 2) / $bin}]" [expr {$width * $height}]
    lset free $position [list $y0 $x0 $site $orient $spans]
    $inst setOrient $orient
    $inst setLocation $x $y0
    $inst setPlacementStatus PLACED
  }
}

proc legalize {new_insts max_displacement {wire_places 0}} {
  set block [ord::get_db_block]
  set fill [fill_record]
  foreach entry $fill {
    odb::dbInst_destroy [$block findInst [lindex $entry 0]]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # First places of the whole patch by the least wire length to everything that it joins, with every
  # start cell fixed; then registers go halfway back towards their clock leaves and read buffers back
  # beside their drivers. Cells spread around one point per group made a carry chain of 28 gates
  # cross its group 28 times.
  if {$wire_places} {
    global_placement -skip_nesterov_place
    foreach {inst pin} $::pinned {
      lassign $pin place share
      lassign [centre $inst] x y
      $inst setLocation [expr {round([lindex [$inst getLocation] 0] + ([lindex $place 0] - $x) * $share)}] \
        [expr {round([lindex [$inst getLocation] 1] + ([lindex $place 1] - $y) * $share)}]
    }
  }
  take_free_sites $new_insts
  detailed_placement -max_displacement $max_displacement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # fill back where it is clear of every new cell
  set covered [dict create]
  foreach inst $new_insts {
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set removed {}
  foreach entry $fill {
    lassign $entry name master x y orient status
    set width [[[ord::get_db] findMaster $master] getWidth]
    set clear 1
    if {[dict exists $covered $y]} {
      foreach span [dict get $covered $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
    }
    if {!$clear} {
      lappend removed $name
      continue
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  return $removed
}

foreach inst $new_insts {
  lassign [dict get $target $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set pinned [dict create]
foreach flop $flops {
  dict set pinned $flop [list [dict get $target $flop] 0.5]
}
dict for {tap place} $taps {
  dict set pinned $tap [list $place 1.0]
}
set fill_removed [legalize $new_insts 60 1]
set farthest 0
foreach inst $new_insts {
  set far [distance [centre $inst] [dict get $target $inst]]
  if {$far > $farthest} {
    set farthest $far
  }
}
puts "new cells placed, farthest [expr {$farthest / double($dbu)}] um from its group's place, fill cells under them: [llength $fill_removed]"

# scan
# Each new register joins the chain of the start register nearest to it, just ahead of that register,
# so every scan link stays short. A chain is followed from its scan input through its registers and
# the buffers of its links.
proc chain_step {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set further {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [string map {\\ {}} [$bterm getName]]]} {
          return [list port]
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

set chain_of [dict create]
set chain_count 0
while {1} {
  set port [$block findBTerm "scan_in\[$chain_count\]"]
  if {$port eq "NULL"} {
    set port [$block findBTerm [escaped "scan_in\[$chain_count\]"]]
  }
  if {$port eq "NULL"} {
    break
  }
  set step [chain_step [$port getNet]]
  while {[lindex $step 0] eq "register"} {
    set register [lindex $step 1]
    dict set chain_of $register $chain_count
    set step [chain_step [[$register findITerm Q] getNet]]
  }
  incr chain_count
}

set joined [dict create]
foreach flop $flops {
  set place [centre $flop]
  set next_register NULL
  dict for {register chain} $chain_of {
    set clock [[$register findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match {clknet_leaf_*_core_clk} [$clock getName]]} {
      continue
    }
    if {$next_register eq "NULL" || [distance [centre $register] $place] < $best_distance} {
      set next_register $register
      set best_distance [distance [centre $register] $place]
    }
  }
  set link [[$next_register findITerm SCD] getNet]
  [$flop findITerm SCD] connect $link
  [$next_register findITerm SCD] disconnect
  [$next_register findITerm SCD] connect [[$flop findITerm Q] getNet]
  lappend rewired_cells $next_register
  dict incr joined [dict get $chain_of $next_register]
}

set report [open $::env(START_CHAINS)]
set lines [split [string trimright [read $report] "\n"] "\n"]
close $report
set report [open $::env(REPORTS_DIR)/3_2_scan_chains.rpt w]
foreach line $lines {
  if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> index clock length first last] && [dict exists $joined $index]} {
    set line [format "%-6d %-9s %7d  %-40s %s" $index $clock [expr {$length + [dict get $joined $index]}] $first $last]
  }
  puts $report $line
}
close $report
puts "new registers by scan chain: $joined"


# timing of the patch at its places, with every start cell and net held
proc hold_start {held} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_insts [$inst getName]]} {
      $inst setDoNotTouch $held
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $::start_nets [$net getName]]} {
      $net setDoNotTouch $held
    }
  }
}

proc new_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_insts [$inst getName]] && ![string match {sg13g2_fill_*} [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# The setup repair on the placement estimate downsizes most of the patch's cells (214 of them), which
# the routed wires then find too weak; the rounds after routing size them up again where paths fail.
# Left out, the patch's cells at their synthesized sizes crowded the coast group around (1,740,
# 485) um and left 11 shorts after two router passes.
set ::parasitics placement
source $::env(FLOW_DIR)/tree_timing.tcl
hold_start 1
repair_design -slew_margin 10 -cap_margin 15
repair_timing -setup -setup_margin 0.2 -skip_cell_moves -skip_placing_again -skip_last_gasp -max_passes 50
hold_start 0
set new_insts [new_cells]
set fill_removed [lsort -unique [concat $fill_removed [legalize $new_insts 60]]]
puts "after the patch's repair: [llength $new_insts] new cells, fill cells under them: [llength $fill_removed]"

# routing
# Only the nets whose pins changed are routed again: those of new cells and of rewired pins, the
# clock leaves, resets and scan enables that gained a register, and the nets that lost loads.
proc touched_nets {} {
  set nets [dict create]
  foreach inst [new_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach inst $::rewired_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $::left_net_names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}

proc route_touched {round} {
  set nets [touched_nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc_$round.rpt -verbose 1
  set markers [detailed_route_num_drvs]
  puts "round $round: [llength $nets] nets routed again, router markers: $markers"

  # a second call starts from the last wires and clears the few markers that the first leaves
  if {$markers} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc_$round.rpt -verbose 1
    set markers [detailed_route_num_drvs]
    puts "round $round, second pass: router markers: $markers"
  }
  if {$markers} {
    write_db $::env(RESULTS_DIR)/5_5_eco_failed.odb
    error "the ECO left $markers router markers, see $::env(REPORTS_DIR)/5_5_eco_drc_$round.rpt"
  }
}
# antennas of the rerouted nets, repaired on their global routes with a second detailed route
proc route_round {round} {
  route_touched $round
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_5_antenna.rpt]
  puts "round $round: antenna violations after routing: $violations"
  if {$violations} {
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 20
    set ::fill_removed [lsort -unique [concat $::fill_removed [legalize [new_cells] 20]]]
    route_touched ${round}_antenna
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_5_antenna.rpt]
    puts "round $round: antenna violations after repair: $violations"
  }

  # fill where new cells left gaps, and supplies
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}

# the whole layout extracted and timed at both corners, and every clock pin's arrival against the
# base's, since the router also moves wires of nets that the ECO did not touch
source $::env(FLOW_DIR)/base_eco1/clock_arrivals.tcl
proc time_extracted {round} {
  source $::env(FLOW_DIR)/wire_rc.tcl
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/5_5_eco_$round.spef
  read_spef $::env(RESULTS_DIR)/5_5_eco_$round.spef
  set ::parasitics loaded
  source $::env(FLOW_DIR)/tree_timing.tcl
  set report $::env(REPORTS_DIR)/5_5_eco_timing_$round.rpt
  set stream [open $report w]
  foreach limit {-max -min} {
    with_output_to_variable text {report_worst_slack $limit -digits 3}
    puts $stream [string trim $text]
  }
  close $stream
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  write_clock_arrivals $::env(RESULTS_DIR)/5_5_eco_arrivals_$round.txt
  compare_clock_arrivals $::env(BASE_ARRIVALS) $::env(RESULTS_DIR)/5_5_eco_arrivals_$round.txt $::env(REPORTS_DIR)/5_5_clock_arrivals_$round.rpt
  puts "round $round timing:"
  puts [exec head -2 $report]
  puts [exec head -2 $::env(REPORTS_DIR)/5_5_clock_arrivals_$round.rpt]
}

proc worst_slack {limit} {
  with_output_to_variable text {report_worst_slack $limit -digits 3}
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
  return $slack
}

# The patch's own paths are sized on the extracted wires, with every start cell and net held: each new
# cell whose output lies on a failing path takes the next drive strength of its function, once a
# round. The router's setup repair, run here before, sized nothing on paths 2.5 ns short and dropped
# the wires of the nets that it looked at. On the stage's extracted wires one such step of sizing
# took the worst slack from -2.55 to -0.87 ns, and a second step on the same wires lost 0.08 ns, so
# each step is followed by placement, routing and extraction. Up to three rounds.
proc stronger {master} {
  if {[regexp {^(sg13g2_\w+?)_(\d+)$} $master -> function drive]} {
    foreach size {2 4 8 16} {
      if {$size > $drive && [[ord::get_db] findMaster ${function}_$size] ne "NULL"} {
        return ${function}_$size
      }
    }
  }
  return ""
}

proc size_patch {} {
  set changed {}
  foreach inst [new_cells] {
    set cell [get_cells [escaped [$inst getName]]]
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq "" || $worst >= 0} {
      continue
    }
    set master [stronger [[$inst getMaster] getName]]
    if {$master ne ""} {
      replace_cell $cell [lindex [get_lib_cells $master] 0]
      lappend changed $inst
    }
  }
  return $changed
}

route_round 1
time_extracted 1
for {set round 2} {$round <= 4} {incr round} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts "after round [expr {$round - 1}]: setup $setup ns, hold $hold ns"
  if {$setup >= 0.05 && $hold >= 0.01} {
    break
  }
  global_route -start_incremental
  set before [lmap inst [new_cells] {$inst getName}]
  hold_start 1
  set changed [size_patch]
  if {$hold < 0.01} {
    repair_timing -hold -hold_margin 0.02 -skip_cell_moves -skip_placing_again
    foreach inst [new_cells] {
      if {[lsearch -exact $before [$inst getName]] < 0} {
        lappend changed $inst
      }
    }
  }
  hold_start 0
  puts "round $round: [llength $changed] cells of the patch sized or added"
  if {![llength $changed]} {
    global_route -end_incremental
    break
  }
  set fill_removed [lsort -unique [concat $fill_removed [legalize $changed 40]]]
  route_round $round
  time_extracted $round
}

set report [open $::env(REPORTS_DIR)/5_5_eco_cells.rpt w]
puts $report "added [llength [new_cells]]"
puts $report "swept [llength $swept] [join $swept]"
puts $report "fill_removed [llength $fill_removed]"
foreach sink $new_sinks {
  puts $report "clock_sink [[lindex $sink 0] getName] [[lindex $sink 1] getName]"
}
close $report

write_db $::env(RESULTS_DIR)/5_4_fill.odb
