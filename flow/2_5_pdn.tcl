source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/2_4_pin_place.odb

# supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid, whose TopMetal1 stripes are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# sparse Metal5 between two rails, at a whole number of row pairs, because a stripe over a
# rail leaves the via stacks of the rails around it unbuilt
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 98.28 -spacing 47.54 -offset 47.25 -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macros: Metal5 stripes across their upright Metal4 supply pins
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width 1.6 -pitch 25.2 -offset 6.3
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/2_5_pdn.odb
write_def $::env(RESULTS_DIR)/2_5_pdn.def
