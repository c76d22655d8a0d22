source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/2_5_pdn.odb
source $::env(FLOW_DIR)/timing.tcl

# blockages that a level's floorplan keeps for global placement alone
if {[info exists ::env(PLACE_BLOCKAGES)]} {
  source $::env(PLACE_BLOCKAGES)
}

# the band must stay under about 70 % once placed, so the whole core aims lower
global_placement -timing_driven -density $::env(PLACE_DENSITY)
global_connect

# scan data pins wait for the chains
check_constrained $::env(REPORTS_DIR)/3_1_check_setup.rpt */SCD

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
write_def $::env(RESULTS_DIR)/3_1_global_place.def
