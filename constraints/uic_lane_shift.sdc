# -----------------------------------------------------------------------------
# uic_lane_shift.sdc : lane constraints, scan shift mode
# -----------------------------------------------------------------------------
create_clock -name shift_clk -period 39.0625 -waveform {0 4.8828125} [get_ports clk]

# Scan load and unload run with test clocking and the shift enable on
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/uic_lane_common.tcl
