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

# Outline: 52% +/- 1 core utilization of the lane's cell and SRAM area
# (597,100 um2 since area recovery) at the fixed height of 536.76 um and
# the core margins of the floorplan. The project's own physical check
# holds the utilization itself.
[[goal]]
figure = "die_area_um2"
min = 1170000
max = 1215000
