# -----------------------------------------------------------------------------
# uic_top_eco2.toml : sign-off configuration of ECO 2, a new top run
# -----------------------------------------------------------------------------
include = "signoff/uic_top.limits.toml"
design  = "build/eco2/uic_top.json"
patience = 4

# The patched copy's synthesis and its own run of the top
[files]
synth = "build/eco2/work/uic_top/results/1_synth.v"
odb   = "build/eco2/work/uic_top/eco/results/6_final.odb"
gds   = "build/eco2/work/uic_top/eco/results/6_final.gds"

# A new run of the top from the patched copy, against release 1.2's final top
# database, whose ports, pins, outline and power masks release 1.2.1 kept
# unchanged. The chip's grid meets the power masks, so they stay as drawn,
# but for the south strip's VSS strap, which moves 3 um south for TM2.bR.
# The start is release 1.2's database with that strap moved by the copy's
# own script (eco/eco2/frozen_start.tcl), so every other shape is held.
[frozen]
start  = "build/eco2/frozen_start.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia2", "TopMetal2"]
reason = "ECO 2 changes registers that no spare cell can replace, so the top is laid out again inside the outline, pins and power masks that the chip has taken, with release 1.2's south VSS strap moved 3 um for the kit's TM2.bR"

# Supply taps: five per rail on TopMetal2 at the north and south edges, from
# flow/top_floorplan.py for the die of the current floorplan
[power]
sources.VDD = [["TopMetal2", 158.82, 10.0], ["TopMetal2", 158.82, 2337.38], ["TopMetal2", 794.1, 10.0], ["TopMetal2", 794.1, 2337.38], ["TopMetal2", 1429.38, 10.0], ["TopMetal2", 1429.38, 2337.38], ["TopMetal2", 2064.66, 10.0], ["TopMetal2", 2064.66, 2337.38], ["TopMetal2", 2699.94, 10.0], ["TopMetal2", 2699.94, 2337.38]]
sources.VSS = [["TopMetal2", 476.46, 10.0], ["TopMetal2", 476.46, 2337.38], ["TopMetal2", 1111.74, 10.0], ["TopMetal2", 1111.74, 2337.38], ["TopMetal2", 1747.02, 10.0], ["TopMetal2", 1747.02, 2337.38], ["TopMetal2", 2382.3, 10.0], ["TopMetal2", 2382.3, 2337.38], ["TopMetal2", 3017.58, 10.0], ["TopMetal2", 3017.58, 2337.38]]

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

# Port budgets of the modes that the specification's limits leave out
[[timing.port]]
name     = "adc_*"
modes    = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name     = ["fb_data*", "fb_valid"]
modes    = ["shift"]
input_ns = [0.0, 4.9]

[[timing.port]]
name      = ["cln_*", "fb_ready"]
modes     = ["shift"]
output_ns = [0.0, 3.9]

[[timing.port]]
name     = "ring_rx_*"
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = "ring_tx_*"
modes     = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name     = "ring_rx_*"
modes    = ["capture"]
input_ns = [0.0, 1.0]

[[timing.port]]
name      = "ring_tx_*"
modes     = ["capture"]
output_ns = [0.0, 3.9]

[[timing.port]]
name     = ["tms", "tdi"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = "tdo"
output_ns = [0.0, 20.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["func", "capture", "mbist"]
input_ns = [0.0, 4.9]

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 3.9]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Scan is stitched by the flow
[[inserted]]
hold   = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into the top's four groups and through the lanes' segments after synthesis"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n", "trst_n"]
modes  = ["shift", "capture"]
reason = "under test_mode the reset pins drive their domains directly and are held static while the clocks run (interface specification, sections 11 and 12)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.bist_done", "u_mbist.bist_running", "u_ring_node.ack_level", "u_ring_node.req_level", "u_tap.bist_start_toggle"]
reason = "level handshake and status bits, each through a two-flop synchronizer (interface specification, sections 7 and 9)"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.req_write", "u_ring_node.req_data", "u_ring_node.req_addr"]
reason = "request fields, which no reset clears and the ring side writes only while the node is idle, held from the rise of req_level until the core has copied them after the request synchronizer, a ring reset included"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_err", "u_ring_node.core_rdata"]
reason = "answer, which no reset clears and the core writes only when an access ends, held from the rise of ack_level until the ring node has taken it after the acknowledge synchronizer, a core reset included"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.bist_fail"]
reason = "fail flags, which no reset clears and the controller writes only at a start and at the release, stable from the rise of bist_done until the next start, taken by the TAP after the done synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_clkctl.u_core_reset_sync.stage[1]"]
reason = "the synchronized core reset clears the ring node's core-in-reset synchronizer and the TAP's start toggle asynchronously; its release reaches the ring domain only through that synchronizer, and the toggle is read only through the BIST start synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_clkctl.u_ring_reset_sync.stage[0]"]
to     = ["u_lane1.scan_in"]
reason = "scan data into lane 1's segment, which moves only with scan_en high, when every register shifts on the core clock"

[[crossing]]
scheme = "other"
from   = ["ring_rst_n"]
reason = "asynchronous assertion, release through the ring reset synchronizer (interface specification, section 11); the synchronizer's first stage also drives lane 1's scan input, which the lane reads only with scan_en high"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "the TAP's own asynchronous reset, which IEEE 1149.1 applies to the controller and its registers directly; the TAP is outside the scan chains"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
reason = "asynchronous assertion, release through the core reset synchronizer; the lane release flops take the synchronized reset, and the phase counter that rst_n clears stays at 0 while scan_en is low"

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
gds  = "build/uic_lane/eco/results/6_final.gds"
lib  = { slow = "build/uic_lane/abstract/uic_lane_slow.lib", typical = "build/uic_lane/abstract/uic_lane_typ.lib", fast = "build/uic_lane/abstract/uic_lane_fast.lib" }


# Margins of the top's own timing at sign-off, beyond the specification's
# closure. Hold keeps 0.05 ns in every mode and corner. Setup keeps 0.17 ns,
# the amount by which sign-off once read the FFT's bank data below the flow.
[[goal]]
figure = "hold_slack_ns"
min    = 0.05

[[goal]]
figure = "setup_slack_ns"
min    = 0.17
