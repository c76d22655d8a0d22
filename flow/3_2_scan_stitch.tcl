source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/3_1_global_place.odb

set block [ord::get_db_block]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

# what drives a net through buffers and inverters: {port NAME}, {cell INST} or none
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      default { return [list cell $inst] }
    }
  }
  return none
}

# scan flip-flops by clock
set flops [dict create core_clk {} ring_clk {}]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
      error "[$inst getName] is clocked from '$clock'"
    }
    dict lappend flops $clock $inst
    dict set clock_of [$inst getName] $clock
  }
}

# a chain may end on neither the first stage of a synchronizer (its D comes from another
# clock's register, a tie cell or nowhere) nor a register that drives a port
proc can_end {inst clock_of} {
  lassign [source_of [[$inst findITerm D] getNet]] kind source
  if {$kind eq "none"} {
    return 0
  }
  if {$kind eq "cell"} {
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
      return 0
    }
    set source_name [$source getName]
    if {[dict exists $clock_of $source_name] && [dict get $clock_of $source_name] ne [dict get $clock_of [$inst getName]]} {
      return 0
    }
  }
  set q_net [[$inst findITerm Q] getNet]
  return [expr {$q_net eq "NULL" || [llength [$q_net getBTerms]] == 0}]
}

# serpentine order over strips of the core, west to east and back
set strip 40.0
proc serpentine {insts strip} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $dbu / $strip)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {-$row}] $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# chains 0 to 6 share the core_clk registers in order, chain 7 takes the ring_clk ones
set core_order [serpentine [dict get $flops core_clk] $strip]
set core_chains 7
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * [llength $core_order] / $core_chains}]
  lappend chains [lrange $core_order $start [expr {$end - 1}]]
  set start $end
}
lappend chains [serpentine [dict get $flops ring_clk] $strip]

# the register nearest the end that may close a chain is moved there
set closed {}
foreach chain $chains {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[can_end [lindex $chain $index] $clock_of]} {
      break
    }
  }
  if {$index < 0} {
    error "no register can end a chain"
  }
  lappend closed [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
}
set chains $closed

# stitch scan_in, SCD to Q along the chain, and the last Q to scan_out
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* {
        set net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
      }
      sg13g2_tie* {
        odb::dbInst_destroy $inst
        return
      }
      default { return }
    }
  }
}

set report [open $::env(REPORTS_DIR)/3_2_scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %-40s %s" chain clock length first last]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $net
    set net [net_of [$inst findITerm Q] "scan_chain_${index}_[$inst getName]"]
  }

  # the port leaves its tie-low driver, and the buffers and tie cell that then drive nothing go
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    remove_unloaded $tied
  }
  $scan_out connect $net

  set clock [dict get $clock_of [[lindex $chain 0] getName]]
  puts $report [format "%-6d %-9s %7d  %-40s %s" $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report

write_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
write_def $::env(RESULTS_DIR)/3_2_scan_stitch.def
