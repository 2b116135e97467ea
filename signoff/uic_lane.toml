# -----------------------------------------------------------------------------
# uic_lane.toml : sign-off configuration of the lane partition
# -----------------------------------------------------------------------------
include = "signoff/uic_lane.limits.toml"
design  = "designs/uic_lane.json"

# The Booth multipliers leave the RTL comparison a 210 kB proof for ABC,
# which took 5 minutes on this machine (run L7c), past the default time-out
patience = 4

# The final database is the ECO's; -D stage=results reads the routed one
[vars]
stage = "eco/results"

[files]
synth = "build/uic_lane/results/1_2_yosys.v"
odb   = "build/uic_lane/$stage/6_final.odb"
gds   = "build/uic_lane/$stage/6_final.gds"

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

# Partition port budgets, derived in the design specification
[[timing.port]]
name     = ["adc_*", "cap_req", "cap_rd_en", "cap_rd_addr*", "ctl_*", "bist_*"]
input_ns = [0.0, 6.0]

[[timing.port]]
name      = ["cln_*", "cap_grant", "cap_rd_data*", "cap_rd_valid"]
output_ns = [0.0, 6.0]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_in*"
input_pct = [0.0, 50.0]

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 50.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# The lane's reset arrives from the top's release register, which the top
# bypasses under test_mode, so the lane reads test_mode nowhere. The port
# stays in the partition's interface.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the reset bypass for test mode is in the top, ahead of the lane's rst_n"

# Scan is stitched by the flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into the lane's eight segments after synthesis"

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
plusargs = ["+test=notch", "+test=predictor", "+test=capture", "+test=saturate"]
