# STAP receiver, one flat block in IHP SG13G2
# Limits of the specification. Paths, modes, macros and power sources follow the implementation and stand in signoff/stap.toml.

kind = "block"
kit = "ihp-sg13g2"

# About 32,000 cells are planned. The ceiling is twice that, because synthesis settings alone move the count by half.
cells = 64000

[limits]
# 2% per rail at 1.25 times the sustained workload's draw. Static drop scales with current, so the workload itself gets 2 / 1.25.
ir_drop_pct = 1.6

[routing]
# The block owns Metal1 to TopMetal1. TopMetal2 carries the chip's supply straps.
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[decks]
density = true

# Clocks by mode. The core clock is rated at 160 MHz, a faster grade than the
# chip's 144 MHz, with setup uncertainty at 3% of the period. Scan shift drives
# both clock ports at 25 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.188]

[[timing.clock]]
name = "fabric_clk"
modes = ["func", "mbist"]
period_ns = 20.833
uncertainty_ns = [0.05, 0.625]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Sample port, driven by the decimator at the west edge
[[timing.port]]
name = "sample_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 10

# Epoch, from the timebase across the die
[[timing.port]]
name = "epoch"
modes = ["func", "mbist"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 10

# AHB-Lite slave on the fabric clock
[[timing.port]]
name = "h*"
modes = ["func", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Interrupt on the fabric clock
[[timing.port]]
name = "irq"
modes = ["func", "mbist"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Scan chains at 25 MHz; the enable toggles between shift and capture
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Throughput and adaptation, from the sustained workload's FIGURE lines
[[goal]]
figure = "bench_sample_period_cycles"
max = 48

[[goal]]
figure = "bench_latency_cycles"
max = 56

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_adapt_latency_cycles"
max = 1152

[[goal]]
figure = "bench_adapt_interval_cycles"
max = 4608

# The chip reserves the block a die of 2,385 x 1,590 um with a keep-out of
# 397.5 um square. Each RTL freeze derives its outline at 52% of the area left
# by the macros, their halos and the keep-out, and that outline must fit here.
[[goal]]
figure = "die_area_um2"
max = 3792150
