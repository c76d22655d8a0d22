source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/base_eco1/clock_arrivals.tcl
read_db $::env(START_DB)
read_spef $::env(START_SPEF)
set ::parasitics loaded
source $::env(FLOW_DIR)/tree_timing.tcl
write_clock_arrivals $::env(ARRIVALS)
