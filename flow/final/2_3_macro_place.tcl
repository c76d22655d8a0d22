source $::env(FLOW_DIR)/setup.tcl
source $::env(RESULTS_DIR)/base_floorplan.tcl
read_db $::env(RESULTS_DIR)/2_2_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every macro where the base has the instance of that name
set placed {}
foreach macro $base_macros {
  lassign $macro name master orientation x y status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the netlist has no macro $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "$name is a [[$inst getMaster] getName], the base has a $master"
  }
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  lappend placed $name
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
    error "macro [$inst getName] has no place in the base"
  }
}

# the base's blockages in the gaps between macros and along the snapshot channel
foreach blockage $base_blockages {
  lassign $blockage x_min y_min x_max y_max density soft
  set region [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
  $region setMaxDensity $density
  if {$soft} {
    $region setSoft
  }
}

set report [open $::env(REPORTS_DIR)/2_3_macro_place.rpt w]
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
