source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/5_2_antenna.odb
set ::parasitics global_routing
source $::env(FLOW_DIR)/tree_timing.tcl

detailed_route -output_drc $::env(REPORTS_DIR)/5_3_route_drc.rpt -verbose 1

# setup, hold and limits on extracted wires, routed again where cells change
# Hold is repaired where it misses and no further: the placement's repair kept 0.05 ns in hand, and
# padding every narrow end took about 800 cells for slack that sign-off reads as met.
# Loads keep 15% under their limits, because sign-off's extraction reads up to 7% more capacitance.
repair_routed_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin -0.001 -design_args {-cap_margin 15 -slew_margin 10} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_3_route_drc.rpt
set markers [detailed_route_num_drvs]
puts "router markers: $markers"

write_db $::env(RESULTS_DIR)/5_3_route.odb

set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_3_antenna.rpt]
puts "antenna violations on the wires: $violations"
if {$markers} {
  error "detailed routing left $markers markers, see $::env(REPORTS_DIR)/5_3_route_drc.rpt"
}
