# ECO 3 in metal only on the routed and filled DEF of the base with ECOs 1 and 2
#
# A memory test start is refused while a replay is active. The start decision ends in one net, which
# an inverter fans out to the controller, the refused flag and the kept flag. A spare MUX2 gates that
# net with replay idle (select replay idle, A1 the start, A0 its own tie low), so every reader of the
# start sees the new rule. Replay idle comes from the inverter beside capture's replay_active
# register, about 700 um away, so a spare buffer there drives the long wire.
#
# No cell is added, moved or removed. The router moves other nets and the clock tree if it may, so
# every net but the changed ones is made special here, its wires and patches becoming fixed shapes,
# and only the changed nets are routed, on Metal2 and Metal3. The splice step takes their wires back
# into the start DEF, so every other net keeps its exact text.
set_thread_count $::env(NUM_THREADS)
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$master.lef
}
read_def $::env(ECO_START_DEF)

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc only_load {net pattern} {
  set loads [loads_of $net]
  if {[llength $loads] != 1 || ![string match $pattern [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "[$net getName]: expected one load of kind $pattern"
  }
  return [lindex $loads 0]
}

proc register_output {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "register $name not found"
  }
  return [[$inst findITerm Q] getNet]
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# start decision
# The rise register feeds one NAND3 (with idle and not busy), a NOR2 adds the stay-in-idle term and
# gives the start, and one inverter takes it to every reader; the refused flag's AOI reads that
# inverter's output with the rise.
set rise [register_output {registers.mbist_rise$_DFF_PP0_}]
set decision ""
foreach iterm [loads_of $rise] {
  if {[string match sg13g2_nand3_* [[[$iterm getInst] getMaster] getName]]} {
    if {$decision ne ""} {
      error "the rise register feeds more than one NAND3"
    }
    set decision [$iterm getInst]
  }
}
if {$decision eq ""} {
  error "no NAND3 on the rise register's net"
}
set combine [[only_load [[output_of $decision] getNet] sg13g2_nor2_*] getInst]
set start [[output_of $combine] getNet]
set fanout [[only_load $start sg13g2_inv_*] getInst]
set not_start [[output_of $fanout] getNet]
set refused_term ""
foreach iterm [loads_of $not_start] {
  set inst [$iterm getInst]
  if {[string match sg13g2_a21oi_* [[$inst getMaster] getName]] && [[$inst findITerm A2] getNet] eq $rise} {
    set refused_term $inst
  }
}
if {$refused_term eq ""} {
  error "the start inverter's output does not reach the refused flag's AOI with the rise"
}

# replay idle, from capture's replay_active register through its inverter
set replay_active [register_output {capture.replay_active$_DFFE_PP0P_}]
set idle_driver ""
foreach iterm [loads_of $replay_active] {
  if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
    set idle_driver [$iterm getInst]
    break
  }
}
if {$idle_driver eq ""} {
  error "no inverter on the replay_active register's net"
}
set replay_idle [[output_of $idle_driver] getNet]

puts $report "start decision: [$decision getName] -> [$combine getName] -> [$start getName] -> [$fanout getName] -> [$not_start getName]"
puts $report "refused flag term: [$refused_term getName]"
puts $report "replay idle: [$replay_idle getName] from [$idle_driver getName]"

# spare cells
# A spare is free while every input is on a tie net of its own cluster and its output is open. The
# gate is the free MUX2 nearest to the pins that it joins, and the buffer the free buffer nearest to
# the replay idle inverter.
proc free_spares {kind} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $kind} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_low_* [[$iterm getNet] getName]])} {
        set free 0
      }
    }
    if {$free} {
      lappend spares $inst
    }
  }
  if {![llength $spares]} {
    error "no free spare $kind"
  }
  return $spares
}

proc nearest {spares places} {
  set best ""
  foreach inst $spares {
    set total 0
    foreach place $places {
      incr total [distance [place_of $inst] $place]
    }
    if {$best eq "" || $total < $best_total} {
      set best $inst
      set best_total $total
    }
  }
  return [list $best $best_total]
}

lassign [nearest [free_spares sg13g2_mux2_2] [list [place_of $combine] [place_of $fanout] [place_of $idle_driver]]] gate gate_total
lassign [nearest [free_spares sg13g2_buf_4] [list [place_of $idle_driver]]] buffer buffer_total
puts $report [format "gate: %s at %s, %.1f um to the start driver, the start inverter and the replay idle inverter" \
  [$gate getName] [place_of $gate] [expr {$gate_total / 1000.0}]]
puts $report [format "buffer: %s at %s, %.1f um from the replay idle inverter" \
  [$buffer getName] [place_of $buffer] [expr {$buffer_total / 1000.0}]]

# connections
set gate_ties [list [[$gate findITerm A1] getNet] [[$gate findITerm S] getNet]]
set buffer_ties [list [[$buffer findITerm A] getNet]]
set start_gated [odb::dbNet_create $block eco3_mbist_start]
set idle_wire [odb::dbNet_create $block eco3_replay_idle]
foreach {inst pin net} [list $gate A1 $start $gate S $idle_wire $gate X $start_gated \
  $fanout A $start_gated $buffer A $replay_idle $buffer X $idle_wire] {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  puts $report "connect [$inst getName]/$pin to [$net getName]"
}

set changed [lsort -unique [concat [list $start $replay_idle $start_gated $idle_wire] $gate_ties $buffer_ties]]
set names {}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
}
set stream [open $::env(ECO_NETS) w]
puts $stream [join $names "\n"]
close $stream
puts $report "nets routed again: [join $names {, }]"
puts $report "timed through: [$gate getName]/X [$buffer getName]/X [$fanout getName]/Y"

# the change before routing, for its timing on estimated wires
write_def $::env(ECO_UNROUTED_DEF)

# every other net held as fixed shapes, the router's patches included
set patches [dict create]
set stream [open $::env(ECO_PATCHES)]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name layer x1 y1 x2 y2
  dict lappend patches $name [list $layer $x1 $y1 $x2 $y2]
}
close $stream

set tech [ord::get_db_tech]
set held 0
set held_shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} {
    continue
  }
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via ne "NULL"} {
            odb::dbSBox_create $swire $via $x $y NONE
          } else {
            odb::dbSBox_create $swire [$shape getVia] $x $y NONE
          }
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr held_shapes
      }
    }
    odb::delete_dbWirePathItr $iterator
    odb::dbWire_destroy $wire
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr held_shapes
    }
    dict unset patches [$net getName]
  }
  $net setSpecial
  incr held
}
foreach name [dict keys $patches] {
  if {[lsearch -exact $names $name] < 0} {
    error "router patches of $name found no net"
  }
}
puts $report "held: $held nets, $held_shapes shapes"

# route the changed nets alone
set_routing_layers -signal Metal2-Metal3
global_route -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal3 -output_drc $::env(ECO_DRC_REPORT) -verbose 1
set markers [detailed_route_num_drvs]
puts $report "router markers: $markers"
foreach net $changed {
  if {[$net getWire] eq "NULL"} {
    error "[$net getName] was not routed"
  }
}
set antennas [check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]
puts $report "antenna violations on the changed nets: $antennas"
close $report
set stream [open $::env(ECO_REPORT)]
puts [read $stream]
close $stream

# only the changed nets' wires are taken from here, and some held patches have no DEF path form
foreach net [$block getNets] {
  if {[$net isSpecial] && [lsearch -exact $changed $net] < 0 && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $::env(ECO_ROUTED_DEF)
if {$markers || $antennas} {
  error "the changed nets left $markers router markers and $antennas antenna violations"
}
