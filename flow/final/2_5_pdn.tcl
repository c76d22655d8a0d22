source $::env(FLOW_DIR)/setup.tcl
source $::env(RESULTS_DIR)/base_floorplan.tcl
read_db $::env(RESULTS_DIR)/2_4_pin_place.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supply nets and the base's rules for the supply pins of cells and macros
foreach net $base_special_nets {
  lassign $net name type wire_type
  set supply [$block findNet $name]
  if {$supply eq "NULL"} {
    set supply [odb::dbNet_create $block $name]
  }
  $supply setSpecial
  $supply setSigType $type
  $supply setWireType $wire_type
}
foreach rule $base_connections {
  lassign $rule inst_pattern pin_pattern net
  add_global_connection -net $net -inst_pattern $inst_pattern -pin_pattern $pin_pattern
}
global_connect

# supply pins, the TopMetal1 stripes of the base
foreach port $base_pins {
  lassign $port name direction type pins
  if {$type ni {POWER GROUND}} {
    continue
  }
  set bterm [odb::dbBTerm_create [$block findNet $name] $name]
  $bterm setIoType $direction
  $bterm setSigType $type
  $bterm setSpecial
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x_min y_min x_max y_max
      odb::dbBox_create $bpin [$tech findLayer $layer] $x_min $y_min $x_max $y_max
    }
    $bpin setPlacementStatus $status
  }
}

# the base's vias, made by the same rules
foreach via $base_vias {
  lassign $via name rule bottom cut top x_cut y_cut x_spacing y_spacing x_bottom_enclosure y_bottom_enclosure \
    x_top_enclosure y_top_enclosure cut_rows cut_columns x_origin y_origin x_top_offset y_top_offset \
    x_bottom_offset y_bottom_offset
  set params [odb::new_dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize $x_cut
  $params setYCutSize $y_cut
  $params setXCutSpacing $x_spacing
  $params setYCutSpacing $y_spacing
  $params setXBottomEnclosure $x_bottom_enclosure
  $params setYBottomEnclosure $y_bottom_enclosure
  $params setXTopEnclosure $x_top_enclosure
  $params setYTopEnclosure $y_top_enclosure
  $params setNumCutRows $cut_rows
  $params setNumCutCols $cut_columns
  $params setXOrigin $x_origin
  $params setYOrigin $y_origin
  $params setXTopOffset $x_top_offset
  $params setYTopOffset $y_top_offset
  $params setXBottomOffset $x_bottom_offset
  $params setYBottomOffset $y_bottom_offset
  set block_via [odb::dbVia_create $block $name]
  $block_via setViaGenerateRule [$tech findViaGenerateRule $rule]
  $block_via setViaParams $params
}

# special wiring of the base, shape by shape
set swires [dict create]
foreach swire $base_swires {
  lassign $swire net index wire_type
  dict set swires "$net $index" [odb::dbSWire_create [$block findNet $net] $wire_type]
}
foreach shape $base_shapes {
  set swire [dict get $swires [lrange $shape 0 1]]
  if {[lindex $shape 2] eq "via"} {
    lassign [lrange $shape 3 end] kind name x y shape_type
    if {$kind eq "block"} {
      odb::dbSBox_create $swire [$block findVia $name] $x $y $shape_type
    } else {
      odb::dbSBox_create $swire [$tech findVia $name] $x $y $shape_type
    }
  } else {
    lassign [lrange $shape 3 end] layer x_min y_min x_max y_max shape_type direction
    odb::dbSBox_create $swire [$tech findLayer $layer] $x_min $y_min $x_max $y_max $shape_type $direction
  }
}
puts "special shapes copied: [llength $base_shapes]"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/2_5_pdn.odb
write_def $::env(RESULTS_DIR)/2_5_pdn.def
