source $::env(FLOW_DIR)/setup.tcl
source $::env(RESULTS_DIR)/base_floorplan.tcl
read_db $::env(RESULTS_DIR)/2_3_macro_place.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# every signal pin on the layer and shape of the base's pin of that name
# supply pins come with the grid
foreach port $base_pins {
  lassign $port name direction type pins
  if {$type in {POWER GROUND}} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the netlist has no port $name"
  }
  if {[$bterm getIoType] ne $direction} {
    error "port $name is [$bterm getIoType], the base's is $direction"
  }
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

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

write_db $::env(RESULTS_DIR)/2_4_pin_place.odb
write_def $::env(RESULTS_DIR)/2_4_pin_place.def
