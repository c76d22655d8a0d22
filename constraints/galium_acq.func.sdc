# clocks
create_clock -name core_clk -period 7.30 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# test_mode low keeps the reset synchronizers in the path and scan_en low gives every scan flop its functional data.
# The layout flow sets scan_free to leave scan_en timed, so that shift paths get their hold repair there too.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::scan_free] || !$::scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load at the pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# samples
set sample_ports [get_ports {sample_i[*] sample_q[*] sample_valid}]
set_input_delay {*}$core_edge -max 3.30 $sample_ports
set_input_delay {*}$core_edge -min 0.0 $sample_ports

# measurements
set meas_ports [get_ports {meas_data[*] meas_valid}]
set_input_delay {*}$core_edge -max 2.90 $meas_ports
set_input_delay {*}$core_edge -min 0.0 $meas_ports
set_output_delay {*}$core_edge -max 3.65 [get_ports meas_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports meas_ready]

# replay stream
set replay_ports [get_ports {replay_tdata[*] replay_tvalid replay_tlast}]
set_input_delay {*}$core_edge -max 3.65 [get_ports replay_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports replay_tready]
set_output_delay {*}$core_edge -max 3.65 $replay_ports
set_output_delay {*}$core_edge -min 0.0 $replay_ports

# handoff record
set handoff_ports [get_ports {handoff_data[*] handoff_valid}]
set_output_delay {*}$core_edge -max 3.65 $handoff_ports
set_output_delay {*}$core_edge -min 0.0 $handoff_ports

# status
set_output_delay {*}$core_edge -max 4.00 [get_ports {status[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {status[*]}]

# register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_edge -max 18.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 18.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# test pins, chains 0 to 6 on core_clk and chain 7 on ring_clk
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 3.65 $core_test_inputs
set_input_delay {*}$core_edge -min 0.0 $core_test_inputs
set_output_delay {*}$core_edge -max 3.65 $core_test_outputs
set_output_delay {*}$core_edge -min 0.0 $core_test_outputs
set_input_delay {*}$ring_edge -max 3.65 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max 3.65 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[7]}]

# resets
# Both reset pins clear at once and are released through two-flop synchronizers, so they are asynchronous
# inputs. Their paths are held to one core period, with no hold check.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# crossings between core_clk and ring_clk
# The two clocks are asynchronous. Every crossing ends on a two-flop synchronizer or on held data that a
# synchronized handshake qualifies, so each path is bounded by the shorter period and has no hold check.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
