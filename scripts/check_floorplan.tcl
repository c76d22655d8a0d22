set def_file $::env(CHECK_DEF)
set limits_file signoff/galium_acq.limits.toml
set flow_dir flow

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$master.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc fail {message} {
  if {$::failures < 40} {
    puts "FAIL $message"
  }
  incr ::failures
}
proc um {value} {
  return [expr {$value / $::dbu}]
}

# targets
set utilization_range {0.50 0.62}
set aspect_range {1.4 1.6}
set keep_out 5.0
set minimum_gap 90.0
set channel_range {55.0 65.0}
set band_density_limit 0.70
set channel_density_limit [expr {[info exists ::env(CHANNEL_DENSITY_LIMIT)] ? $::env(CHANNEL_DENSITY_LIMIT) : ""}]
set east_end 150.0
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set scan_size {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# outline
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set aspect [expr {$core_width / $core_height}]
puts [format "core            %.2f x %.2f um, %.3f to 1" $core_width $core_height $aspect]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fail [format "core aspect %.3f is not near 3:2" $aspect]
}

# instances
set library [[ord::get_db] findLib sg13g2_stdcell]
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  if {[$master isFiller] || [string match sg13g2_decap_* [$master getName]] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  lappend cells $inst
  if {[dict exists $scan_size [$master getName]]} {
    set master [$library findMaster [dict get $scan_size [$master getName]]]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$inst isPlaced]} {
    incr placed
  }
}
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "utilization     %.1f %% of the core outside the macros, flip-flops at scan size" [expr {100 * $utilization}]]
if {$utilization < [lindex $utilization_range 0] || $utilization > [lindex $utilization_range 1]} {
  fail [format "utilization %.3f is outside %s" $utilization $utilization_range]
}

# macros: count, orientation, pins towards the logic
set expected {RM_IHPSG13_2P_256x32_c2_bm_bist 8 RM_IHPSG13_1P_256x32_c2_bm_bist 4 RM_IHPSG13_1P_256x64_c2_bm_bist 2}
dict for {master count} $expected {
  set found [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $master]]
  if {$found != $count} {
    fail "$found instances of $master, expected $count"
  }
}
set middle [expr {($core_bottom + $core_top) / 2}]
set snapshot_boxes {}
set row_macros {}
set rows {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "$name is not placed"
    continue
  }
  set orientation [$inst getOrient]
  set left [um [$box xMin]]
  set bottom [um [$box yMin]]
  set right [um [$box xMax]]
  set top [um [$box yMax]]
  if {$orientation ni {R0 MX}} {
    fail "$name is $orientation, only R0 and MX keep its Metal4 straps upright"
  }
  if {$left < $core_left - 0.01 || $bottom < $core_bottom - 0.01 || $right > $core_right + 0.01 || $top > $core_top + 0.01} {
    fail "$name lies outside the core"
  }
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend snapshot_boxes [list $left $bottom $right $top $orientation $name]
    continue
  }
  set facing [expr {($bottom + $top) / 2 > $middle ? "R0" : "MX"}]
  if {$orientation ne $facing} {
    fail "$name is $orientation, its pins face away from the logic"
  }
  lappend row_macros [list $left $bottom $right $top $name]
}

# macros whose heights overlap form a row
foreach macro [lsort -real -index 1 $row_macros] {
  set joined 0
  foreach key [dict keys $rows] {
    foreach member [dict get $rows $key] {
      if {[lindex $macro 1] < [lindex $member 3] && [lindex $macro 3] > [lindex $member 1]} {
        set joined 1
      }
    }
    if {$joined} {
      dict lappend rows $key $macro
      break
    }
  }
  if {!$joined} {
    dict lappend rows [expr {round([lindex $macro 1])}] $macro
  }
}
proc overlap {box other margin} {
  return [expr {[$box xMax] > [$other xMin] - $margin && [$box xMin] < [$other xMax] + $margin &&
                [$box yMax] > [$other yMin] - $margin && [$box yMin] < [$other yMax] + $margin}]
}
foreach inst $macros {
  foreach other $macros {
    if {$inst ne $other && [overlap [$inst getBBox] [$other getBBox] 0]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# macro rows: gaps and channels
set row_tops {}
set row_bottoms {}
foreach key [lsort -integer [dict keys $rows]] {
  set row [lsort -real -index 0 [dict get $rows $key]]
  if {[llength $row] != 3} {
    fail "macro row at $key um holds [llength $row] macros"
  }
  for {set index 1} {$index < [llength $row]} {incr index} {
    set gap [expr {[lindex $row $index 0] - [lindex $row [expr {$index - 1}] 2]}]
    if {$gap < $minimum_gap} {
      fail [format "gap of %.2f um before %s" $gap [lindex $row $index 4]]
    }
  }
  lappend row_bottoms [tcl::mathfunc::min {*}[lmap macro $row {lindex $macro 1}]]
  lappend row_tops [tcl::mathfunc::max {*}[lmap macro $row {lindex $macro 3}]]
}
if {[llength $row_tops] != 4} {
  fail "[llength $row_tops] macro rows, expected 4"
  set row_bottoms {0 0 0 0}
  set row_tops {0 0 0 0}
}
lassign $row_bottoms s1_bottom s2_bottom n2_bottom n1_bottom
lassign $row_tops s1_top s2_top n2_top n1_top
set south_channel [list $s1_top $s2_bottom]
set north_channel [list $n2_top $n1_bottom]
set band [list $s2_top $n2_bottom]
foreach {name span} [list "channel S" $south_channel "channel N" $north_channel] {
  set height [expr {[lindex $span 1] - [lindex $span 0]}]
  puts [format "%-15s %.2f um" $name $height]
  if {$height < [lindex $channel_range 0] || $height > [lindex $channel_range 1]} {
    fail [format "%s is %.2f um, not about 60" $name $height]
  }
}

# snapshot pair at the east end of the band, facing its own channel
set snapshot_boxes [lsort -real -index 1 $snapshot_boxes]
if {[llength $snapshot_boxes] == 2} {
  lassign $snapshot_boxes lower upper
  if {[lindex $lower 4] ne "MX" || [lindex $upper 4] ne "R0"} {
    fail "the snapshot pair does not face its channel"
  }
  if {[lindex $lower 1] < [lindex $band 0] || [lindex $upper 3] > [lindex $band 1] || [lindex $upper 2] < $core_right - $east_end} {
    fail "the snapshot pair is not at the east end of the band"
  }
  puts [format "%-15s %.2f um" "snapshot channel" [expr {[lindex $upper 1] - [lindex $lower 3]}]]
  set snapshot_channel [list [lindex $lower 3] [lindex $upper 1] [lindex $lower 0] [lindex $lower 2]]
} else {
  set snapshot_channel {0 0 0 0}
}

# keep-out around the macros
set crowded 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    if {[overlap $box [$macro getBBox] [expr {round($keep_out * $dbu) - 1}]]} {
      if {$crowded < 5} {
        fail "[$inst getName] is within $keep_out um of [$macro getName]"
      }
      incr crowded
    }
  }
}
if {$crowded > 5} {
  fail "[expr {$crowded - 5}] more cells within the keep-out"
}

# pins: sides, spans and layers
set die [$block getDieArea]
set gap_spans {}
if {[dict size $rows]} {
  set north_row [lsort -real -index 0 [dict get $rows [lindex [lsort -integer [dict keys $rows]] end]]]
  for {set index 1} {$index < [llength $north_row]} {incr index} {
    lappend gap_spans [list [lindex $north_row [expr {$index - 1}] 2] [lindex $north_row $index 0]]
  }
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    sample_* - meas_* { set side west }
    replay_* - handoff_* - status* { set side east }
    default { set side north }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        fail "pin $name is on $layer"
      }
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set at_edge [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        north [expr {[$box yMax] == [$die yMax]}]]
      if {![dict get $at_edge $side]} {
        fail [format "pin %s at (%.2f, %.2f) is not on the %s edge" $name $x $y $side]
        continue
      }
      if {$side in {west east} && ($y < [lindex $band 0] || $y > [lindex $band 1])} {
        fail [format "pin %s at y %.2f is outside the band" $name $y]
      }
      if {$side eq "east"} {
        foreach snapshot $snapshot_boxes {
          if {$y > [lindex $snapshot 1] && $y < [lindex $snapshot 3]} {
            fail [format "pin %s at y %.2f lies behind %s" $name $y [lindex $snapshot 5]]
          }
        }
      }
      if {$side eq "north"} {
        set in_gap 0
        foreach span $gap_spans {
          if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
            set in_gap 1
          }
        }
        if {!$in_gap} {
          fail [format "pin %s at x %.2f is not over a gap of row N1" $name $x]
        }
      }
    }
  }
}

# routing layers, from the limits and the flow's settings
set limits [read [open $limits_file]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set settings [read [open $flow_dir/flow.mk]]
if {![regexp -line {^MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $settings -> flow_top]} {
  fail "the flow sets no top routing layer"
} elseif {[[$tech findLayer $flow_top] getRoutingLevel] > $top_level} {
  fail "the flow routes signals up to $flow_top, above $top_layer"
}
foreach script [glob $flow_dir/*.tcl] {
  foreach {line low high} [regexp -all -inline -line {set_routing_layers.*-signal\s+(\S+)-(\S+)} [read [open $script]]] {
    if {![string match {$*} $high] && [[$tech findLayer $high] getRoutingLevel] > $top_level} {
      fail "[file tail $script] routes signals up to $high"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        fail "[$net getName] has a wire on [$layer getName], above $top_supply_layer"
        break
      }
    }
  }
  set supply_pins 0
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_supply_layer} {
          fail "supply pin [$bterm getName] is on [[$box getTechLayer] getName]"
        }
        incr supply_pins
      }
    }
  }
  if {$supply_pins == 0} {
    fail "[$net getName] has no pin"
  }
}
set def_text [read [open $def_file]]
set nets_section [string range $def_text [string first "\nNETS " $def_text] [string first "\nEND NETS" $def_text]]
foreach layer [lsort -unique [regexp -all -inline {(?:Metal|TopMetal)\d} $nets_section]] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    fail "signal wires on $layer, above $top_layer"
  }
}

# placed density by region, against the rows that remain there
proc density {cells region} {
  lassign $region left bottom right top
  set rows_area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set width [expr {min([um [$box xMax]], $right) - max([um [$box xMin]], $left)}]
    set height [expr {min([um [$box yMax]], $top) - max([um [$box yMin]], $bottom)}]
    if {$width > 0 && $height > 0} {
      set rows_area [expr {$rows_area + $width * $height}]
    }
  }
  set area 0.0
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return [expr {$rows_area > 0 ? $area / $rows_area : 0.0}]
}
if {$placed < [llength $cells]} {
  puts "density         not judged: [expr {[llength $cells] - $placed}] cells are not placed"
} else {
  set regions [list \
    band [list $core_left [lindex $band 0] $core_right [lindex $band 1]] \
    "channel N" [list $core_left [lindex $north_channel 0] $core_right [lindex $north_channel 1]] \
    "channel S" [list $core_left [lindex $south_channel 0] $core_right [lindex $south_channel 1]] \
    "snapshot channel" [list [lindex $snapshot_channel 2] [lindex $snapshot_channel 0] [lindex $snapshot_channel 3] [lindex $snapshot_channel 1]] \
    "gaps N1 N2" [list $core_left [lindex $north_channel 1] $core_right $core_top] \
    "gaps S1 S2" [list $core_left $core_bottom $core_right [lindex $south_channel 0]]]
  foreach {name region} $regions {
    set value [density $cells $region]
    puts [format "density %-16s %.1f %%" $name [expr {100 * $value}]]
    if {$name eq "band" && $value >= $band_density_limit} {
      fail [format "band density %.1f %% is not below %.0f %%" [expr {100 * $value}] [expr {100 * $band_density_limit}]]
    }
    if {$name in {"channel N" "channel S"} && $channel_density_limit ne "" && $value > $channel_density_limit} {
      fail [format "%s density %.1f %% is over %.0f %%" $name [expr {100 * $value}] [expr {100 * $channel_density_limit}]]
    }
  }
}

# scan chains, once stitched
# what drives a net through buffers, delay cells and inverters: {port NAME INVERSIONS}, {cell INST INVERSIONS} or none
# Hold repair puts delay cells on the chains and on scan_en, so a routed layout is traced through them too.
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
      sg13g2_inv_* {
        set net [[$inst findITerm A] getNet]
        incr inversions
      }
      default { return [list cell $inst $inversions] }
    }
  }
  return none
}
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}
# scan data pins and scan outputs that a net reaches, through buffers, delay cells and inverters
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads $inst
    }
  }
  return $loads
}

# bus ports read from DEF keep the escapes of their names
proc port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}

set flops {}
set stitched 0
foreach inst $cells {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  } elseif {[[$inst getMaster] isSequential] && ![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    if {$stitched || [llength $flops]} {
      fail "[$inst getName] is a [[$inst getMaster] getName], outside the chains"
    }
  }
}
if {$stitched == 0} {
  puts "scan            not judged: no chain is stitched"
} else {
  set chain_of [dict create]
  for {set chain 0} {$chain < 8} {incr chain} {
    set expected_clock [expr {$chain < 7 ? "core_clk" : "ring_clk"}]
    set scan_in [port scan_in\[$chain\]]
    set scan_out [[port scan_out\[$chain\]] getName]
    set net [$scan_in getNet]
    set length 0
    set last ""
    while {1} {
      if {$net eq "NULL"} {
        fail "chain $chain breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
        break
      }
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $chain forks or ends after [expr {$last eq "" ? "scan_in" : [$last getName]}] ($loads)"
        break
      }
      set load [lindex $loads 0]
      if {$load eq $scan_out} {
        break
      }
      if {[string match scan_out* $load]} {
        fail "chain $chain ends on $load"
        break
      }
      if {[dict exists $chain_of [$load getName]]} {
        fail "[$load getName] stands in chains [dict get $chain_of [$load getName]] and $chain"
        break
      }
      dict set chain_of [$load getName] $chain
      set clock [clock_port [[$load findITerm CLK] getNet]]
      if {$clock ne $expected_clock} {
        fail "chain $chain holds [$load getName] of '$clock'"
      }
      lassign [source_of [[$load findITerm SCE] getNet]] kind source inversions
      if {$kind ne "port" || $source ne "scan_en" || $inversions % 2} {
        fail "[$load getName] is not enabled by scan_en"
      }
      set last $load
      incr length
      set net [[$load findITerm Q] getNet]
    }
    if {$last ne ""} {
      lassign [source_of [[$last findITerm D] getNet]] kind source
      if {$kind eq "none" || ($kind eq "cell" && ([string match sg13g2_tie* [[$source getMaster] getName]] ||
          ([[$source getMaster] getName] in $scan_masters && [clock_port [[$source findITerm CLK] getNet]] ne $expected_clock)))} {
        fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
      }
    }
    puts [format "scan chain %d    %-9s %5d registers" $chain $expected_clock $length]
  }
  if {[dict size $chain_of] != [llength $flops]} {
    fail "[expr {[llength $flops] - [dict size $chain_of]}] scan registers are in no chain"
  }
}

if {$failures} {
  puts "floorplan check: $failures failures in $def_file"
  exit 1
}
puts "floorplan check: passed, $def_file"
exit 0
