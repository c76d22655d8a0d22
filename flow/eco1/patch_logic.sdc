create_clock -name core_clk -period 7.30 [get_ports clk]
set_input_delay 3.0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 2.0 -clock core_clk [all_outputs]
