# KANUN-FDE block: the specification's limits for the flat level fde.
kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cells planned; this is a ceiling at twice the estimate
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_chip"
modes = ["func"]
period_ns = 61.035
uncertainty_ns = [0.05, 1.831]

[[timing.clock]]
name = "clk_sym"
modes = ["func"]
period_ns = 20.833
uncertainty_ns = [0.05, 0.625]

# clock, scan shift and capture modes
[[timing.clock]]
name = "clk_scan"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# chip input at the notch
[[timing.port]]
name = "chip_*"
modes = ["func"]
input_ns = [1.0, 27.0]

# symbols to the decoder, west
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.4]

# AXI4-Lite, stop handshake and interrupt, south
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 8.3]

[[timing.port]]
name = "stop_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 8.3]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 8.3]

# SRAM BIST, south
[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.0]

# throughput and latency of the sustained workload
[[goal]]
figure = "bench_block_cycles"
max = 2000

[[goal]]
figure = "bench_block_latency_cycles"
max = 2800

# outline at RTL freeze: 1.6:1 rectangle of 2,661.12 x 1,663.20 um less the
# north-east notch, sized for 52% utilization of the L-shaped core; the
# figure is the die's bounding box
[[goal]]
figure = "die_area_um2"
min = 4425000
max = 4426000
