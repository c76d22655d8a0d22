# worst hold slack of a routed database at the slow and fast corners, on the parasitics that sign-off
# extracts (the views' extraction of its DEF, scaled by corner), scan data pins included; fails on
# any endpoint under HOLD_REPORT_LIMIT
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(HOLD_DB)
source $::env(FLOW_DIR)/wire_rc.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/galium_acq_$corner.spef
}
set ::scan_free 1
set ::parasitics loaded
source $::env(FLOW_DIR)/tree_timing.tcl

set limit $::env(HOLD_REPORT_LIMIT)
set report [open $::env(HOLD_REPORT) w]
puts $report "hold on sign-off's parasitics of $::env(HOLD_DB), limit $limit ns"
set missed 0
foreach corner {slow fast} {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 20 -sort_by_slack]
  if {![llength $paths]} {
    error "no hold path found at the $corner corner"
  }
  set worst [get_property [lindex $paths 0] slack]
  puts $report [format "%-5s worst %+.4f ns %s" $corner $worst [get_full_name [get_property [lindex $paths 0] endpoint]]]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $limit} {
      incr missed
      puts $report [format "  %+.4f ns %s" $slack [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $report
set stream [open $::env(HOLD_REPORT)]
puts [read $stream]
close $stream
if {$missed} {
  error "$missed of the worst hold endpoints under $limit ns, see $::env(HOLD_REPORT)"
}
