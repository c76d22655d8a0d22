foreach name {PLATFORM_DIR SRAM_DIR VIEWS_DIR VIEW_MODE VIEW_MODES VIEW_CORNERS} {
  if {![info exists ::env($name)]} {
    error "check_views: $name is not set"
  }
}
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set corners $::env(VIEW_CORNERS)
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
foreach file [concat galium_acq.lef galium_acq.v galium_acq.$mode.sdc \
  [lmap corner $corners {string cat galium_acq_$corner.spef}] \
  [lmap corner $corners {string cat galium_acq_${mode}_$corner.lib}]] {
  if {![file exists $views/$file]} {
    error "check_views: no $views/$file"
  }
}

define_corners {*}$corners
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# abstract: a block with supply pins on TopMetal1 only, obstructions up to TopMetal1 and none
# over the supply pins or on TopMetal2
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_lef $views/galium_acq.lef
set master [[ord::get_db] findMaster galium_acq]
if {$master eq "NULL"} {
  error "check_views: no macro galium_acq in $views/galium_acq.lef"
}
if {[$master getType] ne "BLOCK"} {
  fail "galium_acq is of class [$master getType], not BLOCK"
}
set signal_pins {}
set supply_boxes {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail "[$term getName] has a shape on [[$box getTechLayer] getName]"
        }
        lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  } else {
    lappend signal_pins [$term getName]
  }
}
if {![llength $supply_boxes]} {
  fail "no supply pin shapes"
}
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $obstructed} {
    lappend obstructed $layer
  }
  if {$layer ne "TopMetal1"} {
    continue
  }
  foreach supply $supply_boxes {
    lassign $supply x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "TopMetal1 obstruction ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) covers a supply pin"
      break
    }
  }
}
if {[lsort $obstructed] ne [lsort {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}]} {
  fail "obstructions on [lsort $obstructed], expected Metal1 to Metal5 and TopMetal1"
}
puts "abstract: [llength $signal_pins] signal pins, [llength $supply_boxes] supply shapes, obstructions on [join $obstructed {, }]"

# timing views: every signal pin of the abstract in each library of the mode
foreach corner $corners {
  set library galium_acq_${mode}_$corner
  read_liberty -corner $corner $views/$library.lib
  if {![llength [get_lib_cells -quiet $library/galium_acq]]} {
    fail "$library has no cell galium_acq"
    continue
  }
  set missing 0
  foreach name $signal_pins {
    if {![llength [get_lib_pins -quiet $library/galium_acq/$name]]} {
      incr missing
    }
  }
  if {$missing} {
    fail "$library lacks $missing of the abstract's signal pins"
  }
  puts "timing view $library: [llength $signal_pins] signal pins checked, $missing missing"
}

# netlist, parasitics and the mode's constraints, timed at every corner
dict for {corner suffix} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  if {$corner ni $corners} {
    continue
  }
  set sram_suffix [string map {m40C m55C} $suffix]
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$suffix.lib
  foreach macro $macros {
    read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$sram_suffix.lib
  }
}
read_verilog $views/galium_acq.v
link_design galium_acq
foreach corner $corners {
  read_spef -corner $corner $views/galium_acq_$corner.spef
}
read_sdc $views/galium_acq.$mode.sdc
foreach corner $corners {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  puts [format "timing %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
  if {$setup < 0 || $hold < 0 || $setup > 1e6 || $hold > 1e6} {
    fail "$mode at $corner: no timed path or a negative slack"
  }
}

if {$failures} {
  error "check_views: $failures failures"
}
puts "check_views: pass"
