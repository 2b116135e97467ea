# Pimpernel-UIC port lane partition: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 36000                     # twice the lane's 18,000-cell estimate

[limits]
ir_drop_pct = 0.7                 # lane share of 1.6% at 1.0x power (2% at 1.25x)

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 39.0625               # 25.6 MHz scan shift, core clock / 4
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist"]
period_ns = 9.765625              # 102.4 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]      # every other clock, generated ones included

# Outline: no larger than release 1.0's (2,416.8 x 536.76 um at 52%
# utilization). Area recovery re-derives it at 52% of the recovered cell
# and SRAM area, which the project's own physical check holds.
[[goal]]
figure = "die_area_um2"
max = 1318000
