set_thread_count $::env(NUM_THREADS)
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$suffix.lib
foreach master $macros {
  read_liberty $::env(SRAM_DIR)/lib/${master}_$sram_suffix.lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/galium_acq_$corner.spef
set ::clock_tree_built 1
set ::scan_free 0
read_sdc $::env(MODEL_SDC)

# nominal delays, so that each figure is the midpoint of the derated early and late arrival
unset_timing_derate

# rising edge at every register and macro clock pin
set registers [dict create]
set macro_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set clock [get_property [lindex $clocks 0] name]
  if {[get_property [$pin instance] ref_name] in $macros} {
    dict lappend macro_pins $clock [get_property $pin arrival_max_rise]
  } else {
    dict lappend registers $clock [get_property $pin arrival_max_rise]
  }
}
if {![dict size $registers]} {
  error "views_clocks: no clock reaches a register"
}

set report [open $::env(CLOCKS_REPORT) w]
puts $report "insertion delay from the clock pin at the $corner corner ($suffix), ns"
puts $report [format "%-9s %9s %7s %7s %7s %9s %9s" clock registers min mean max "macro min" "macro max"]
foreach clock [lsort [dict keys $registers]] {
  set times [dict get $registers $clock]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "%-9s %9d %7.3f %7.3f %7.3f" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  if {[dict exists $macro_pins $clock]} {
    set times [dict get $macro_pins $clock]
    append line [format " %9.3f %9.3f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  } else {
    append line [format " %9s %9s" - -]
  }
  puts $report $line
}
close $report

set stream [open $::env(CLOCKS_REPORT)]
puts [read $stream]
close $stream
