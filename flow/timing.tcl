# scan pins stay free unless a report asks for the functional mode, so that shift paths are timed too
if {![info exists ::scan_free]} {
  set ::scan_free 1
}
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_decap_* sg13g2_fill_*}

# every register clocked and every endpoint timed, but for pins matching the pattern given
proc check_constrained {report {exempt ""}} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set stream [open $report]
  set missing 0
  foreach line [split [read $stream] "\n"] {
    if {[string match "  *" $line] && ($exempt eq "" || ![string match $exempt [string trim $line]])} {
      incr missing
    }
  }
  close $stream
  if {$missing} {
    error "$missing unclocked registers or untimed endpoints, see $report"
  }
}
