# timing with the clock tree built
# The wires are estimated or read ahead of the constraints, so that the port delays count from the
# registers' mean arrival on those wires, as at sign-off, which reads the parasitics first too.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/wire_rc.tcl
if {![info exists ::parasitics]} {
  set ::parasitics placement
}
switch $::parasitics {
  placement - global_routing { estimate_parasitics -$::parasitics }
  loaded {}
  default { error "tree_timing: unknown parasitics $::parasitics" }
}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/wire_rc.tcl
if {$::parasitics ne "loaded"} {
  estimate_parasitics -$::parasitics
}

# test_mode and scan_en are held by case analysis in both sign-off modes, so no timed path starts at
# them there. They stay free here only so that the scan paths get their hold repair, and their own
# paths, which would be timed against the functional period, are left out.
set_false_path -from [get_ports {test_mode scan_en}]
