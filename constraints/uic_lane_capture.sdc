# -----------------------------------------------------------------------------
# uic_lane_capture.sdc : lane constraints, at-speed capture mode
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 9.765625 [get_ports clk]

# Capture pulses come with test clocking on and the shift enable off
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/uic_lane_common.tcl
