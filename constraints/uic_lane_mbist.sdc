# -----------------------------------------------------------------------------
# uic_lane_mbist.sdc : lane constraints, memory BIST mode
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 9.765625 [get_ports clk]

# Memory BIST runs on the functional clocking with scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/uic_lane_common.tcl
