# setup and hold of a layout at every corner, in the functional mode as sign-off times it, on the
# views' parasitics of its DEF (capacitance scaled by corner as sign-off scales it); fails on any
# endpoint under 0, and on a pin of TIMING_THROUGH that no path crosses
set_thread_count $::env(NUM_THREADS)
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
foreach master $sram_masters {
  read_lef $::env(SRAM_DIR)/lef/$master.lef
}

# corners
set corners {slow typ fast}
set conditions {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_conditions {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $conditions $corner].lib
  foreach master $sram_masters {
    read_liberty -corner $corner $::env(SRAM_DIR)/lib/${master}_[dict get $sram_conditions $corner].lib
  }
}

read_def $::env(TIMING_DEF)
source $::env(FLOW_DIR)/wire_rc.tcl

# wires: the views' extraction, and for nets left out of it (a change not yet routed) the placement
# estimate with each corner's capacitance scale
if {[info exists ::env(TIMING_ESTIMATE)] && $::env(TIMING_ESTIMATE)} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FLOW_DIR)/wire_rc.tcl
  foreach {corner scale} $::env(CAPACITANCE_SCALES) {
    set_wire_rc -signal -corner $corner -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  }
  estimate_parasitics -placement
}
foreach corner $corners {
  read_spef -corner $corner $::env(TIMING_SPEF_DIR)/galium_acq_$corner.spef
}

set ::clock_tree_built 1
set ::scan_free 0
read_sdc $::env(FUNC_SDC)

set report [open $::env(TIMING_REPORT) w]
puts $report "functional mode on the views' parasitics of $::env(TIMING_DEF)"
set missed 0
foreach corner $corners {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "no $kind path found at the $corner corner"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $report [format "%-5s %-5s worst %+.4f ns at %s" $corner $kind $slack [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      incr missed
    }
  }
}

# paths through the changed pins
if {[info exists ::env(TIMING_THROUGH)] && $::env(TIMING_THROUGH) ne ""} {
  foreach pin $::env(TIMING_THROUGH) {
    foreach corner $corners {
      foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -through [get_pins $pin] -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
          puts $report [format "%-5s %-5s through %s: no path" $corner $kind $pin]
          incr missed
          continue
        }
        set path [lindex $paths 0]
        puts $report [format "%-5s %-5s through %s %+.4f ns to %s" $corner $kind $pin [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}

# five worst endpoints of each check and corner
foreach corner $corners {
  foreach {kind delay} {setup max hold min} {
    puts $report "$kind paths at the $corner corner"
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 4] {
      puts $report [format "  %-48s %-48s %7.3f ns" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
}
close $report
set stream [open $::env(TIMING_REPORT)]
puts [read $stream]
close $stream
if {$missed} {
  error "$missed corner and check pairs with an endpoint under 0 ns, see $::env(TIMING_REPORT)"
}
