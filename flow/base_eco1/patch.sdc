source constraints/galium_acq.func.sdc

# The cones that the in-place stage copies come from this build. Their wires span the predictor's
# groups, where each gate drove 20 to 60 fF, and the 28 gates of the 7.3 ns build's compare missed
# setup by 2.7 ns before routing. Held to 2.5 ns here, the compare has about 12 gates.
set_max_delay 2.5 -from [all_registers] -to [get_cells {predictor.coast_ahead* predictor.coast_lost* predictor.coast_count*}]
