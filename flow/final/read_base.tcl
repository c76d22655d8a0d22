read_db $::env(BASE_DB)

set block [ord::get_db_block]
set record [open $::env(RESULTS_DIR)/base_floorplan.tcl w]
puts $record "# written by flow/final/read_base.tcl from $::env(BASE_DB)"

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# outline, rows and tracks
puts $record [list set base_dbu [$block getDbUnitsPerMicron]]
puts $record [list set base_die [rect [$block getDieArea]]]
puts $record [list set base_core [rect [$block getCoreArea]]]
foreach row [$block getRows] {
  puts $record [list lappend base_rows [list [$row getName] [[$row getSite] getName] {*}[$row getOrigin] \
    [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]]]
}
foreach grid [$block getTrackGrids] {
  set x_patterns {}
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lappend x_patterns [$grid getGridPatternX $index]
  }
  set y_patterns {}
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lappend y_patterns [$grid getGridPatternY $index]
  }
  puts $record [list lappend base_tracks [list [[$grid getTechLayer] getName] $x_patterns $y_patterns]]
}

# macros and placement blockages
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $record [list lappend base_macros [list [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] {*}[$inst getLocation] [$inst getPlacementStatus]]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} {
    error "a blockage belongs to [[$blockage getInstance] getName]"
  }
  puts $record [list lappend base_blockages [list {*}[rect [$blockage getBBox]] [$blockage getMaxDensity] [$blockage isSoft]]]
}

# pins in port order, supply pins included
foreach bterm [$block getBTerms] {
  set pins {}
  foreach pin [$bterm getBPins] {
    set boxes [lmap box [$pin getBoxes] {list [[$box getTechLayer] getName] {*}[rect $box]}]
    lappend pins [list [$pin getPlacementStatus] $boxes]
  }
  puts $record [list lappend base_pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $pins]]
}

# supply connections, vias and special wiring
foreach rule [$block getGlobalConnects] {
  if {[$rule getRegion] ne "NULL"} {
    error "a supply connection is bound to a region"
  }
  puts $record [list lappend base_connections [list [$rule getInstPattern] [$rule getPinPattern] [[$rule getNet] getName]]]
}
foreach via [$block getVias] {
  if {![$via hasParams] || [$via getViaGenerateRule] eq "NULL"} {
    error "via [$via getName] is not made by a rule"
  }
  set params [$via getViaParams]
  puts $record [list lappend base_vias [list [$via getName] [[$via getViaGenerateRule] getName] \
    [[$params getBottomLayer] getName] [[$params getCutLayer] getName] [[$params getTopLayer] getName] \
    [$params getXCutSize] [$params getYCutSize] [$params getXCutSpacing] [$params getYCutSpacing] \
    [$params getXBottomEnclosure] [$params getYBottomEnclosure] [$params getXTopEnclosure] [$params getYTopEnclosure] \
    [$params getNumCutRows] [$params getNumCutCols] [$params getXOrigin] [$params getYOrigin] \
    [$params getXTopOffset] [$params getYTopOffset] [$params getXBottomOffset] [$params getYBottomOffset]]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  puts $record [list lappend base_special_nets [list [$net getName] [$net getSigType] [$net getWireType]]]
  set index 0
  foreach swire [$net getSWires] {
    if {[$swire getShield] ne "NULL"} {
      error "[$net getName] has a shield"
    }
    puts $record [list lappend base_swires [list [$net getName] $index [$swire getWireType]]]
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box getBlockVia] ne "NULL"} {
          set via [list block [[$box getBlockVia] getName]]
        } else {
          set via [list tech [[$box getTechVia] getName]]
        }
        puts $record [list lappend base_shapes [list [$net getName] $index via {*}$via {*}[$box getViaXY] [$box getWireShapeType]]]
      } else {
        puts $record [list lappend base_shapes [list [$net getName] $index wire [[$box getTechLayer] getName] {*}[rect $box] \
          [$box getWireShapeType] [$box getDirection]]]
      }
    }
    incr index
  }
}
close $record
