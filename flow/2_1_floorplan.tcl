read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$master.lef
}
source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(NETLIST)
link_design galium_acq

# cell and macro area, flip-flops at their scan size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# core frozen with the RTL
# 51% utilization of the frozen netlist (1,161,497 um2 of cells at scan size beside
# 1,154,448 um2 of macros) at about 3:2; the final revision keeps this outline, so the
# netlist's own area is only reported
set core_width 2268.96
set core_height 1512.00
set site_width 0.48
set row_height 3.78
set utilization_limit 0.60

# a macro row holds a capture and two energy macros with two gaps of at least 90 um
set gap 90.0
set capture_width [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist] getWidth] / double($dbu)}]
set energy_width [expr {[[[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getWidth] / double($dbu)}]
set row_width [expr {$capture_width + 2 * $energy_width + 2 * ($gap + $site_width)}]
if {$core_width < $row_width} {
  error "core [format %.0f $core_width] um is narrower than a macro row"
}
if {$cell_area / ($core_width * $core_height - $macro_area) > $utilization_limit} {
  error "cells fill more than [expr {int(100 * $utilization_limit)}]% of the frozen core"
}

# margins on the track pitches and the row height keep rows and tracks in step
set margin_x 10.08
set margin_y 11.34
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

set report [open $::env(REPORTS_DIR)/2_1_floorplan.rpt w]
puts $report [format "flip-flops              %d" $flops]
puts $report [format "cell area, scan flops   %.0f um2" $cell_area]
puts $report [format "macro area              %.0f um2" $macro_area]
puts $report [format "core                    %.2f x %.2f um" $core_width $core_height]
puts $report [format "die                     %.2f x %.2f um" $die_width $die_height]
puts $report [format "utilization             %.1f %%" [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]
close $report

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
