# -----------------------------------------------------------------------------
# uic_lane_func.sdc : lane constraints, functional mode
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 9.765625 [get_ports clk]

# Test clocking and scan shift are both off in operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/uic_lane_common.tcl
