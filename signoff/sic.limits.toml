# Sanidine-SIC canceller block: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# the specification estimates 31,000 cells; the ceiling is twice that. The frozen
# RTL synthesizes to 41,327 cells at LANES = 8, which stays the planned size.
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
# longest bound on a clock-domain crossing or an asynchronous input: one core period
max_delay_ns = 8.695

# functional clocks: core 115 MHz, AXI 57.5 MHz (core / 2, synchronous), converter 61.44 MHz (asynchronous)
# setup uncertainty is 3% of each period, hold uncertainty 50 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.522]

[[timing.clock]]
name = ["clk_conv"]
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.489]

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# clock ports are driven by the chip's clock generator
[[timing.port]]
name = ["clk_core", "clk_axi", "clk_conv"]
driver = "sg13g2_buf_8"

# converter streams on clk_conv
[[timing.port]]
name = ["cv_*"]
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

# AXI4-Lite and the interrupt on clk_axi
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 8.7]

# every other port, in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# one complex sample per 14 core cycles, from the sustained workload
[[goal]]
figure = "bench_cycles_per_sample"
max = 14.0

# transmit port to cancelled output through a zero-delay cluster, worst run
[[goal]]
figure = "bench_max_latency_cycles"
max = 42.0

# outline fixed at RTL freeze (c190b08): 52% utilization counting the SRAMs,
# core 1,800.96 x 1,285.20 um, die 1,864.32 x 1,330.56 um
[[goal]]
figure = "die_area_um2"
max = 2480600
