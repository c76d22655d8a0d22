source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/2_2_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macros of one master in the order of their bin or bank index
# the index is the last number in the instance name once the master's size tokens are taken out
proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set name [regsub -all -nocase {\d+p_\d+x\d+|_\d+x\d+} [$inst getName] ""]
      set index [lindex [regexp -all -inline {\d+} $name] end]
      lappend found [list [expr {$index eq "" ? 0 : $index}] [$inst getName]]
    }
  }
  if {[llength $found] != $count} {
    error "found [llength $found] instances of $master_name, expected $count"
  }
  return [lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 $found]] {lindex $entry 1}]
}
set energy [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist 8]
set capture [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist 4]
set snapshot [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist 2]

proc size_of {inst_name} {
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [size_of [lindex $energy 0]] energy_width energy_height
lassign [size_of [lindex $capture 0]] capture_width capture_height
lassign [size_of [lindex $snapshot 0]] snapshot_width snapshot_height

proc place {inst_name x y orientation} {
  set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
  set y [expr {round($y / 0.005) * 0.005}]
  place_macro -macro_name $inst_name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $inst_name] setPlacementStatus FIRM
}

# columns: capture at the west edge, energy macros after equal gaps
set gap [expr {($core_right - $core_left - $capture_width - 2 * $energy_width) / 2}]
set west_column $core_left
set middle_column [expr {$core_left + $capture_width + $gap}]
set east_column [expr {$core_right - $energy_width}]
set channel 60.0

# row N1 at the north edge, pins down into channel N
place [lindex $capture 0] $west_column [expr {$core_top - $capture_height}] R0
place [lindex $energy 0] $middle_column [expr {$core_top - $energy_height}] R0
place [lindex $energy 1] $east_column [expr {$core_top - $energy_height}] R0

# row N2, pins down onto the band
set north_band_edge [expr {$core_top - 2 * $energy_height - $channel}]
place [lindex $capture 1] $west_column $north_band_edge R0
place [lindex $energy 2] $middle_column $north_band_edge R0
place [lindex $energy 3] $east_column $north_band_edge R0

# row S2, mirrored so that the pins face up onto the band
set south_band_edge [expr {$core_bottom + 2 * $energy_height + $channel}]
place [lindex $capture 2] $west_column [expr {$south_band_edge - $capture_height}] MX
place [lindex $energy 4] $middle_column [expr {$south_band_edge - $energy_height}] MX
place [lindex $energy 5] $east_column [expr {$south_band_edge - $energy_height}] MX

# row S1 at the south edge, pins up into channel S
place [lindex $capture 3] $west_column $core_bottom MX
place [lindex $energy 6] $middle_column $core_bottom MX
place [lindex $energy 7] $east_column $core_bottom MX

# snapshot pair near the east end of the band, facing its own channel
# the channel carries the macros' data and address nets and much of the predictor's, so it
# is wider than the lane channels and stands off the east edge to open at both ends
set snapshot_channel 100.0
set east_column 100.0
set band_middle [expr {($north_band_edge + $south_band_edge) / 2}]
set snapshot_column [expr {$core_right - $east_column - $snapshot_width}]
place [lindex $snapshot 0] $snapshot_column [expr {$band_middle + $snapshot_channel / 2}] R0
place [lindex $snapshot 1] $snapshot_column [expr {$band_middle - $snapshot_channel / 2 - $snapshot_height}] MX

# keep-out around every macro
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10

# the gaps between the macros of a row carry the wires between channels and band
# and take few cells
set gap_density 30
foreach {bottom top} [list [expr {$core_top - $energy_height}] $core_top \
                           $north_band_edge [expr {$north_band_edge + $energy_height}] \
                           [expr {$south_band_edge - $energy_height}] $south_band_edge \
                           $core_bottom [expr {$core_bottom + $energy_height}]] {
  foreach left [list [expr {$west_column + $capture_width}] [expr {$middle_column + $energy_width}]] {
    create_blockage -region [list [expr {$left + $halo}] $bottom [expr {$left + $gap - $halo}] $top] -max_density $gap_density
  }
}

# a routing lane along the middle of the snapshot channel, with the pin registers on either side
set routing_lane 30.0
set channel_bottom [expr {[[[$block findInst [lindex $snapshot 1]] getBBox] yMax] / double($dbu)}]
set channel_top [expr {[[[$block findInst [lindex $snapshot 0]] getBBox] yMin] / double($dbu)}]
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
create_blockage -region [list $snapshot_column [expr {$channel_middle - $routing_lane / 2}] \
  [expr {$snapshot_column + $snapshot_width}] [expr {$channel_middle + $routing_lane / 2}]]

set report [open $::env(REPORTS_DIR)/2_3_macro_place.rpt w]
puts $report [format "gap between macros of a row   %.2f um" $gap]
puts $report [format "band                          %.2f to %.2f um" $south_band_edge $north_band_edge]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $report [format "%-44s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $report

write_db $::env(RESULTS_DIR)/2_3_macro_place.odb
write_def $::env(RESULTS_DIR)/2_3_macro_place.def
