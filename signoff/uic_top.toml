# -----------------------------------------------------------------------------
# uic_top.toml : sign-off configuration of the top level
# -----------------------------------------------------------------------------
include = "signoff/uic_top.limits.toml"
design  = "designs/uic_top.json"
patience = 4

[files]
synth = "build/uic_top/results/1_synth.v"
odb   = "build/uic_top/results/6_final.odb"
gds   = "build/uic_top/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/uic_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/uic_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/uic_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/uic_top_mbist.sdc"]

# Memories and the hardened lane
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "uic_lane"
lef  = "build/uic_lane/abstract/uic_lane.lef"
gds  = "build/uic_lane/results/6_final.gds"
lib  = { slow = "build/uic_lane/abstract/uic_lane_slow.lib", fast = "build/uic_lane/abstract/uic_lane_fast.lib" }

# Bit-exact bench of the lane units, which are part of this design's RTL
[[extra_bench]]
top      = "uic_lane_tb"
files    = ["tb/uic_lane_tb.sv"]
plusargs = ["+test=notch", "+test=predictor", "+test=capture"]
