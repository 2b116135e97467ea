# -----------------------------------------------------------------------------
# uic_lane_flow.sdc : lane constraints for placement and repair
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 9.765625 [get_ports clk]

source constraints/uic_lane_common.tcl

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# test_mode and scan_en stay free here, so that repair sees the shift paths
# through the scan flops at the core period and fixes their hold. Both are
# static while the clock runs, so most of the period is left to the scan
# enable's fanout tree.
set_input_delay {*}$outside -max 2.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en}]
