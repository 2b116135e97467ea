# -----------------------------------------------------------------------------
# uic_lane.toml : sign-off configuration of the lane partition
# -----------------------------------------------------------------------------
include = "signoff/uic_lane.limits.toml"
design  = "designs/uic_lane.json"

[files]
synth = "build/uic_lane/results/1_synth.v"
odb   = "build/uic_lane/results/6_final.odb"
gds   = "build/uic_lane/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/uic_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/uic_lane_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/uic_lane_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/uic_lane_mbist.sdc"]

# Memories: the lane's own, then the top's, which the top-level testbench needs
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# Bit-exact lane bench against the reference model
[[extra_bench]]
top      = "uic_lane_tb"
files    = ["tb/uic_lane_tb.sv"]
plusargs = ["+test=notch", "+test=predictor", "+test=capture"]
