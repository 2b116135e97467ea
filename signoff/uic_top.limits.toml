# Pimpernel-UIC top level: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 32000                     # twice the top's own 16,000-cell estimate

[limits]
ir_drop_pct = 0.9                 # top share of 1.6% at 1.0x power (2% at 1.25x)

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks
[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 39.0625               # 25.6 MHz scan shift, core clock / 4
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "core_clk"
period_ns = 9.765625              # 102.4 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
period_ns = 40.0                  # 25 MHz, asynchronous
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "tck"
period_ns = 80.0                  # 12.5 MHz, asynchronous
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]      # every other clock, generated ones included

# West edge
[[timing.port]]
name = "adc_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["fb_data*", "fb_valid"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.9]

[[timing.port]]
name = ["cln_*", "fb_ready"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 3.9]

# Register ring
[[timing.port]]
name = "ring_rx_*"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_tx_*"
modes = ["func", "mbist"]
output_ns = [0.0, 20.0]

# Throughput and latency, from the workload run
[[goal]]
figure = "bench_refresh_cycles"
max = 6000

[[goal]]
figure = "bench_latency_cycles"
max = 9
