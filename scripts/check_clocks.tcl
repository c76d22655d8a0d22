foreach name {PLATFORM_DIR SRAM_DIR FUNC_SDC CHECK_SPEF CHECK_FAST_SPEF} {
  if {![info exists ::env($name)]} {
    error "check_clocks: $name is not set"
  }
}
foreach name {CHECK_SPEF CHECK_FAST_SPEF} {
  if {![file exists $::env($name)]} {
    error "check_clocks: no parasitics in $::env($name)"
  }
}

# targets
set insertion_limit 3.0
set lead_limit 0.7
set port_skew_limit 0.3

# layout, from the router's database or from a DEF
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $::env(SRAM_DIR)/lib/${macro}_fast_1p32V_m55C.lib
}
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
  }
  read_def $::env(CHECK_DEF)
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
# sign-off's parasitics, the slow corner's capacitance scaled up and the fast one's down
read_spef -corner slow $::env(CHECK_SPEF)
read_spef -corner fast $::env(CHECK_FAST_SPEF)

# arrival of a clock pin's rising edge, midway between early and late, and the late one
proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return {}
  }
  return [list $clock [expr {($early + $late) / 2}] $late]
}

proc clock_pin {cell} {
  lindex [get_pins -of_objects $cell -filter "is_clock"] 0
}

proc is_macro {cell} {
  expr {[get_property $cell ref_name] in $::macros}
}

set failures 0
set report [open $::env(CHECK_REPORT) w]

# insertion delay at the slow corner, to every register, clock gate and macro
set sinks [all_registers -clock_pins]
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  lappend sinks [get_pins -of_objects $gate -filter "name == CLK"]
}
set latest [dict create]
set registers [dict create]
foreach pin $sinks {
  set found [arrival $pin slow]
  if {$found eq ""} {
    continue
  }
  lassign $found clock middle late
  if {![dict exists $latest $clock] || $late > [lindex [dict get $latest $clock] 0]} {
    dict set latest $clock [list $late [get_full_name $pin]]
  }
  set cell [$pin instance]
  if {![is_macro $cell] && [get_property $cell ref_name] ne "sg13g2_slgcp_1"} {
    dict set registers $clock [get_full_name $cell] $middle
  }
}
if {![dict size $latest]} {
  error "check_clocks: no clock reaches a register"
}
puts $report "insertion delay at the slow corner, limit $insertion_limit ns"
dict for {clock entry} $latest {
  lassign $entry late pin
  set verdict [expr {$late <= $insertion_limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    incr failures
  }
  puts $report [format "  %-9s %6.3f ns  %-4s %s" $clock $late $verdict $pin]
}

# macro clock pins ahead of the registers that drive their inputs or take their outputs
puts $report "\nmacro lead over the registers around, limit $lead_limit ns"
set least_lead ""
foreach cell [get_cells -hierarchical *] {
  if {![is_macro $cell]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    set port [string index [get_name $pin] 0]
    set macro_arrival [arrival $pin slow]
    if {$macro_arrival eq ""} {
      continue
    }
    set around {}
    # a test clock pin leads the registers of the test inputs, and shares the read data's
    if {[string match *BIST* [get_name $pin]]} {
      set inputs [get_pins -of_objects $cell -filter "direction == input && name =~ ${port}_BIST_* && name !~ *CLK*"]
    } else {
      set inputs [get_pins -of_objects $cell -filter "direction == input && name =~ ${port}_* && name !~ *CLK* && name !~ *BIST*"]
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output && name =~ ${port}_*"]
    if {[llength $inputs]} {
      set around [concat $around [get_fanin -to $inputs -startpoints_only -only_cells]]
    }
    if {[llength $outputs]} {
      set around [concat $around [get_fanout -from $outputs -endpoints_only -only_cells]]
    }
    set lead ""
    set nearest ""
    foreach register $around {
      if {[is_macro $register]} {
        continue
      }
      set register_pin [clock_pin $register]
      if {$register_pin eq ""} {
        continue
      }
      set register_arrival [arrival $register_pin slow]
      if {$register_arrival eq ""} {
        continue
      }
      set gap [expr {[lindex $register_arrival 1] - [lindex $macro_arrival 1]}]
      if {$lead eq "" || $gap < $lead} {
        set lead $gap
        set nearest [get_full_name $register]
      }
    }
    if {$lead eq ""} {
      incr failures
      puts $report [format "  %-46s no register found  FAIL" [get_full_name $pin]]
      continue
    }
    set verdict [expr {$lead >= $lead_limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      incr failures
    }
    if {$least_lead eq "" || $lead < $least_lead} {
      set least_lead $lead
    }
    puts $report [format "  %-46s %6.3f ns  %-4s %s" [get_full_name $pin] $lead $verdict $nearest]
  }
}

# registers on port paths against the mean arrival of their clock, at both corners
set port_registers {}
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] core_clk]
set inputs [lsearch -all -inline -not -exact $inputs ring_clk]
foreach cell [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] {
  lappend port_registers $cell
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  lappend port_registers $cell
}
puts $report "\nregisters on port paths against their clock's mean arrival, limit $port_skew_limit ns"
foreach corner {slow fast} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {[is_macro $cell]} {
      continue
    }
    set found [arrival $pin $corner]
    if {$found ne ""} {
      dict set arrivals [lindex $found 0] [get_full_name $cell] [lindex $found 1]
    }
  }
  dict for {clock pins} $arrivals {
    set values [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    set worst_register ""
    foreach cell $port_registers {
      set name [get_full_name $cell]
      if {[dict exists $pins $name] && abs([dict get $pins $name] - $mean) > abs($worst)} {
        set worst [expr {[dict get $pins $name] - $mean}]
        set worst_register $name
      }
    }
    set verdict [expr {abs($worst) <= $port_skew_limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      incr failures
    }
    puts $report [format "  %-5s %-9s mean %6.3f ns  worst %+6.3f ns  %-4s %s" $corner $clock $mean $worst $verdict $worst_register]
    puts $report [format "  %-5s %-9s all registers from %6.3f to %6.3f ns" $corner $clock \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
close $report

set stream [open $::env(CHECK_REPORT)]
puts [read $stream]
close $stream
if {$failures} {
  error "check_clocks: $failures figures past their targets"
}
puts "check_clocks: pass"
