source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/2_5_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set library [[ord::get_db] findLib sg13g2_stdcell]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# band and snapshot pair from the placed macros
set north_band_edge [expr {[$core yMax] / double($dbu)}]
set south_band_edge [expr {[$core yMin] / double($dbu)}]
set macro_boxes {}
set snapshot_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set bounds [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  lappend macro_boxes $bounds
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend snapshot_boxes $bounds
  } elseif {[$inst getOrient] eq "R0"} {
    set north_band_edge [expr {min($north_band_edge, [lindex $bounds 1])}]
  } else {
    set south_band_edge [expr {max($south_band_edge, [lindex $bounds 3])}]
  }
}
if {[llength $snapshot_boxes] != 2} {
  error "found [llength $snapshot_boxes] snapshot macros, expected 2"
}
set snapshot_boxes [lsort -real -index 1 $snapshot_boxes]
set channel_bottom [lindex $snapshot_boxes 0 3]
set channel_top [lindex $snapshot_boxes 1 1]

# one cluster, row by row from its lower left corner
set cluster {
  {sg13g2_sdfrbp_1 sg13g2_tiehi sg13g2_tielo sg13g2_nand2_2 sg13g2_nand2_2}
  {sg13g2_sdfrbp_1 sg13g2_tielo sg13g2_nor2_2 sg13g2_nor2_2}
  {sg13g2_mux2_2 sg13g2_mux2_2 sg13g2_tielo sg13g2_a21oi_2 sg13g2_a21oi_2 sg13g2_inv_4 sg13g2_inv_4}
  {sg13g2_xor2_1 sg13g2_xor2_1 sg13g2_tielo sg13g2_o21ai_1 sg13g2_o21ai_1 sg13g2_tielo sg13g2_buf_4 sg13g2_buf_4}
}
set site_width 0.48
set row_height 3.78
set cluster_width 0.0
foreach row $cluster {
  set width 0.0
  foreach master $row {
    set width [expr {$width + [[$library findMaster $master] getWidth] / double($dbu)}]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {[llength $cluster] * $row_height}]

# grid of about 200 um over the band
set pitch 200.0
set columns [expr {max(1, round(($core_right - $core_left) / $pitch))}]
set grid_rows [expr {max(1, round(($north_band_edge - $south_band_edge) / $pitch))}]
set column_pitch [expr {($core_right - $core_left) / $columns}]
set row_pitch [expr {($north_band_edge - $south_band_edge) / $grid_rows}]

# A point on a snapshot macro moves to the band just beyond the macro's outer edge, and one within
# 60 um of the pair's west end moves 60 um further west. The snapshot channel and its mouths carry
# the predictor's wires to the macros: with clusters in them, about 170 of the predictor's registers
# were pushed out of the channel and global routing overflowed at both mouths.
set pair_left [tcl::mathfunc::min {*}[lmap box $snapshot_boxes {lindex $box 0}]]
set pair_bottom [lindex $snapshot_boxes 0 1]
set pair_top [lindex $snapshot_boxes 1 3]
set standoff [expr {5.0 + 15.0}]
set targets {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * $column_pitch}]
    set y [expr {$south_band_edge + ($row + 0.5) * $row_pitch}]
    foreach box $snapshot_boxes {
      lassign $box left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set y [expr {$y < $channel_bottom ? $pair_bottom - $standoff : $pair_top + $standoff}]
      }
    }
    if {$y > $pair_bottom && $y < $pair_top && $x < $pair_left && $x > $pair_left - 60.0} {
      set x [expr {$x - 60.0}]
    }
    lappend targets [list $x $y]
  }
}

# what a cluster must keep clear of: the grid's wires and vias on Metal2 to Metal4, the via stacks
# under the TopMetal1 stripes among them, placement blockages and the macros with their keep-out
set clearance [expr {2 * $site_width}]
set keep_out 5.0
set obstructions {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set blocking [expr {[[$via getBottomLayer] getRoutingLevel] <= 4}]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
        set blocking [expr {$level >= 2 && $level <= 4}]
      }
      if {$blocking} {
        lappend obstructions [list [expr {[$box xMin] / double($dbu) - $clearance}] [expr {[$box yMin] / double($dbu) - $clearance}] \
          [expr {[$box xMax] / double($dbu) + $clearance}] [expr {[$box yMax] / double($dbu) + $clearance}]]
      }
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstructions [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach box $macro_boxes {
  lassign $box left bottom right top
  lappend obstructions [list [expr {$left - $keep_out}] [expr {$bottom - $keep_out}] [expr {$right + $keep_out}] [expr {$top + $keep_out}]]
}
set obstructions [lsort -unique $obstructions]

proc overlaps {one other} {
  expr {[lindex $one 0] < [lindex $other 2] && [lindex $other 0] < [lindex $one 2] &&
        [lindex $one 1] < [lindex $other 3] && [lindex $other 1] < [lindex $one 3]}
}

# rows by their bottom edge, each as its spans of sites
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# orientations of the rows under a cluster whose lower left corner is at x y (database units),
# or nothing where a row is missing or cut
proc row_orients {x y width} {
  set orients {}
  for {set index 0} {$index < [llength $::cluster]} {incr index} {
    set bottom [expr {$y + $index * round($::row_height * $::dbu)}]
    set found ""
    if {[dict exists $::row_spans $bottom]} {
      foreach span [dict get $::row_spans $bottom] {
        lassign $span left right orient
        if {$left <= $x && $x + $width <= $right} {
          set found $orient
        }
      }
    }
    if {$found eq ""} {
      return {}
    }
    lappend orients $found
  }
  return $orients
}

# the legal place nearest the target: on the sites of whole rows, clear of obstructions and of the
# clusters already placed
set site [expr {round($site_width * $dbu)}]
set pitch_y [expr {round($row_height * $dbu)}]
set width [expr {round($cluster_width * $dbu)}]
set first_row [tcl::mathfunc::min {*}[dict keys $row_spans]]
set site_origin [tcl::mathfunc::min {*}[lmap span [dict get $row_spans $first_row] {lindex $span 0}]]
set reach 60.0
set placed_boxes {}
set places {}
foreach target $targets {
  lassign $target x y
  set window [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  set nearby {}
  foreach box $obstructions {
    if {[overlaps $box $window]} {
      lappend nearby $box
    }
  }
  set x0 [expr {$site_origin + round((($x - $cluster_width / 2) * $dbu - $site_origin) / $site) * $site}]
  set y0 [expr {$first_row + round((($y - $cluster_height / 2) * $dbu - $first_row) / $pitch_y) * $pitch_y}]
  set candidates {}
  for {set dy -8} {$dy <= 8} {incr dy} {
    for {set dx -80} {$dx <= 80} {incr dx} {
      lappend candidates [list [expr {hypot($dx * $site_width, $dy * $row_height)}] [expr {$x0 + $dx * $site}] [expr {$y0 + $dy * $pitch_y}]]
    }
  }
  set found {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance cx cy
    set box [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
      [expr {($cx + $width) / double($dbu)}] [expr {$cy / double($dbu) + $cluster_height}]]
    set clear 1
    foreach other [concat $nearby $placed_boxes] {
      if {[overlaps $box $other]} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }
    set orients [row_orients $cx $cy $width]
    if {[llength $orients]} {
      set found [list $cx $cy $orients $distance]
      lappend placed_boxes $box
      break
    }
  }
  if {![llength $found]} {
    error [format "no legal place for a spare cluster near (%.2f, %.2f)" $x $y]
  }
  lappend places $found
}

# cells and their ties
# Each tie cell drives at most eight inputs, the library's fanout limit, so a cluster has five tie-low
# cells and one tie-high for the two resets.
set clock [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock eq "NULL" || $scan_enable eq "NULL"} {
  error "core_clk or scan_en has no net"
}
set fanout_limit 8
set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report [format "grid %d x %d, pitch %.2f x %.2f um, band %.2f to %.2f um, cluster %.2f x %.2f um" \
  $columns $grid_rows $column_pitch $row_pitch $south_band_edge $north_band_edge $cluster_width $cluster_height]
puts $report [format "%-8s %9s %9s %9s %9s %6s" cluster target_x target_y x y moved]
set total 0
set index 0
foreach target $targets place $places {
  lassign $place cx cy orients distance
  set counts [dict create]
  set low_loads {}
  set high_loads {}
  set low_ties {}
  set high_tie ""
  set members {}
  set y $cy
  foreach row $cluster orient $orients {
    set x $cx
    foreach master_name $row {
      set master [$library findMaster $master_name]
      set kind [string map {sg13g2_ ""} $master_name]
      set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master spare_${index}_${kind}_$number]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      lappend members $inst
      incr total
      switch -glob $master_name {
        sg13g2_tielo {
          lappend low_ties $inst
        }
        sg13g2_tiehi {
          set high_tie $inst
        }
        sg13g2_sdf* {
          [$inst findITerm CLK] connect $clock
          [$inst findITerm SCE] connect $scan_enable
          lappend low_loads [$inst findITerm D]
          lappend high_loads [$inst findITerm RESET_B]
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              lappend low_loads $iterm
            }
          }
        }
      }
    }
    set y [expr {$y + $pitch_y}]
  }

  # loads in place order, eight to a tie
  if {[llength $low_loads] > $fanout_limit * [llength $low_ties] || [llength $high_loads] > $fanout_limit} {
    error "spare cluster $index has more tied inputs than its ties may drive"
  }
  set number 0
  foreach tie $low_ties {
    set net [odb::dbNet_create $block spare_${index}_low_$number]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $low_loads 0 [expr {$fanout_limit - 1}]] {
      $iterm connect $net
    }
    set low_loads [lrange $low_loads $fanout_limit end]
    incr number
  }
  set net [odb::dbNet_create $block spare_${index}_high]
  [$high_tie findITerm L_HI] connect $net
  foreach iterm $high_loads {
    $iterm connect $net
  }

  # Gates and ties are kept from repair, which would otherwise size or buffer them; the flip-flops stay
  # free, because the clock tree cannot take a sink that is kept.
  foreach inst $members {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }

  puts $report [format "%-8d %9.2f %9.2f %9.2f %9.2f %6.2f" $index {*}$target \
    [expr {$cx / double($dbu) + $cluster_width / 2}] [expr {$cy / double($dbu) + $cluster_height / 2}] $distance]
  incr index
}
puts $report "clusters $index, cells $total"
close $report
global_connect
puts "spare cells: $index clusters, $total cells"

write_db $::env(RESULTS_DIR)/2_5_pdn.odb
write_def $::env(RESULTS_DIR)/2_5_pdn.def
