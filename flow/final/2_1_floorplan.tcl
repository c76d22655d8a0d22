read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$master.lef
}
source $::env(FLOW_DIR)/setup.tcl
source $::env(RESULTS_DIR)/base_floorplan.tcl

read_verilog $::env(NETLIST)
link_design galium_acq

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$dbu != $base_dbu} {
  error "database units of $dbu per um, the base has $base_dbu"
}

# cell and macro area, flip-flops at their scan size
set library [[ord::get_db] findLib sg13g2_stdcell]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$library findMaster [dict get $scan_twin [$master getName]]]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die and core of the base
$block setDieArea [odb::Rect {*}$base_die]
$block setCoreArea [odb::Rect {*}$base_core]

# the added logic must still fit the frozen core
lassign $base_core core_left core_bottom core_right core_top
set core_width [expr {($core_right - $core_left) / double($dbu)}]
set core_height [expr {($core_top - $core_bottom) / double($dbu)}]
set utilization_limit 0.60
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
if {$utilization > $utilization_limit} {
  error "cells fill more than [expr {int(100 * $utilization_limit)}]% of the frozen core"
}

# rows of the base, already cut around its macros
set sites [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach site [$lib getSites] {
    dict set sites [$site getName] $site
  }
}
foreach row $base_rows {
  lassign $row name site x y orientation direction count spacing
  odb::dbRow_create $block $name [dict get $sites $site] $x $y $orientation $direction $count $spacing
}

# tracks of the base
set tech [ord::get_db_tech]
foreach grid $base_tracks {
  lassign $grid layer x_patterns y_patterns
  set tracks [odb::dbTrackGrid_create $block [$tech findLayer $layer]]
  foreach pattern $x_patterns {
    $tracks addGridPatternX {*}$pattern
  }
  foreach pattern $y_patterns {
    $tracks addGridPatternY {*}$pattern
  }
}

set report [open $::env(REPORTS_DIR)/2_1_floorplan.rpt w]
puts $report [format "flip-flops              %d" $flops]
puts $report [format "cell area, scan flops   %.0f um2" $cell_area]
puts $report [format "macro area              %.0f um2" $macro_area]
puts $report [format "core                    %.2f x %.2f um" $core_width $core_height]
puts $report [format "die                     %.2f x %.2f um" \
  [expr {([lindex $base_die 2] - [lindex $base_die 0]) / double($dbu)}] [expr {([lindex $base_die 3] - [lindex $base_die 1]) / double($dbu)}]]
puts $report [format "utilization             %.1f %%" [expr {100 * $utilization}]]
puts $report [format "rows                    %d" [llength [$block getRows]]]
close $report

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
