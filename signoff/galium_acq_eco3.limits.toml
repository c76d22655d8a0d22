# Galium-ACQ base revision with ECOs 1 to 3: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice 32,000: the base revision's 30,500 and 1,500 for the memory test

[limits]
ir_drop_pct = 3                # static drop on each supply net

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 is the chip's

# clocks, by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# port budgets in the functional mode
[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["meas_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.65]

[[timing.port]]
name = ["replay_*"]
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]

[[timing.port]]
name = ["handoff_*"]
modes = ["func"]
output_ns = [0.0, 3.65]

[[timing.port]]
name = ["status*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]
driver = "sg13g2_buf_4"
load_ff = 25

# scan shift at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 25

# throughput and handoff latency, from the workload run of the testbench
[[goal]]
figure = "bench_sample_rate_msps"
min = 136.9

[[goal]]
figure = "bench_handoff_cycles"
max = 112

# outline from 51% utilization at the frozen RTL: die 2,289.12 x 1,534.68 um
[[goal]]
figure = "die_area_um2"
min = 3512000
max = 3514000

# memory test: every injected fault that March C- covers is found, from the fault run of the testbench
[[goal]]
figure = "bench_mbist_detected_pct"
min = 100
