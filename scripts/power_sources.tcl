foreach name {PLATFORM_DIR SRAM_DIR POWER_DEF POWER_TOML} {
  if {![info exists ::env($name)]} {
    error "power_sources: $name is not set"
  }
}
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(POWER_DEF)

# chip straps on TopMetal2, assumed horizontal across the block every 100 um, VDD first at 50 um
# above the die's lower edge; each feeds the block where it crosses a TopMetal1 stripe of its own net
set strap_pitch 100.0
set first_strap 50.0
set strap_nets {VDD VSS}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# upright TopMetal1 stripes of each supply net: {x bottom top}
set stripes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] <= [$box getDX]} {
        continue
      }
      dict lappend stripes [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

set points [dict create]
set index 0
for {set y [expr {$die_bottom + $first_strap}]} {$y < $die_top} {set y [expr {$y + $strap_pitch}]} {
  set net [lindex $strap_nets [expr {$index % 2}]]
  incr index
  if {![dict exists $stripes $net]} {
    continue
  }
  foreach stripe [lsort -real -index 0 [dict get $stripes $net]] {
    lassign $stripe x bottom top
    if {$y >= $bottom && $y <= $top} {
      dict lappend points $net [format {["TopMetal1", %.3f, %.3f]} $x $y]
    }
  }
}
foreach net $strap_nets {
  if {![dict exists $points $net]} {
    error "power_sources: no TopMetal1 stripe of $net meets a strap"
  }
}

set stream [open $::env(POWER_TOML) w]
puts $stream "# written by scripts/power_sources.tcl from the routed DEF"
puts $stream "\[power\]"
foreach net $strap_nets {
  puts $stream "sources.$net = \["
  foreach point [dict get $points $net] {
    puts $stream "  $point,"
  }
  puts $stream "\]"
}
close $stream
puts "power_sources: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points"
