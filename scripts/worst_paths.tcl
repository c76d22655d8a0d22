# worst setup paths at the slow corner and hold paths at the fast corner of the routed layout,
# in the functional mode, with the flow's extraction
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::scan_free 0
set ::parasitics loaded
source $::env(FLOW_DIR)/tree_timing.tcl

set report [open $::env(PATHS_REPORT) w]
foreach {check corner} {max slow min fast} {
  puts $report [format "%s paths at the %s corner" [expr {$check eq "max" ? "setup" : "hold"}] $corner]
  set paths [find_timing_paths -path_delay $check -scenes $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 4] {
    puts $report [format "  %-48s %-48s %7.3f ns" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $report
