source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(FLOW_DIR)/wire_rc.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# the mode timed and written as the final stage writes the functional mode
set ::scan_free 0
set ::parasitics loaded
source $::env(FLOW_DIR)/tree_timing.tcl
write_sdc $::env(VIEWS_DIR)/galium_acq.$::env(VIEW_MODE).sdc
