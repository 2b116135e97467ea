# -----------------------------------------------------------------------------
# uic_top_capture.sdc : top constraints, at-speed capture mode
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 9.765625 [get_ports clk]
create_clock -name tck      -period 80.0     [get_ports tck]

# lane 3's clock leaves on scan_clk_out, as the tester's reference in shift
create_generated_clock -name scan_clk_out -source [get_pins u_clkctl/u_lane_gate_3/u_cell/GCLK] \
  -master_clock core_clk -divide_by 1 [get_ports scan_clk_out]

# Capture pulses come with test clocking on and the shift enable off. The
# ring domain then runs from top group 2, so ring_clk reaches no register.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The ring clock mux is held on top group 2 by test_mode, but the timer
# passes both of its clocks. Its ring_clk input is cut.
set_disable_timing -from A0 -to X [get_cells u_clkctl/u_ring_clock_mux/u_cell]

source constraints/uic_top_common.tcl

# -----------------------------------------------------------------------------
# core_clk: register ring, north edge
# -----------------------------------------------------------------------------
# The tester holds ring_rx_* from the end of the load to the unload, so the
# capture pulses see a settled value and only the tester's skew of 1.0 ns is
# budgeted. The ring node's frame parser is built for the 40 ns ring clock
# and took 4.5 ns from these pins to the request registers (run T8).
set_input_delay  {*}$outside -max 1.0 [get_ports {ring_rx_*}]
set_input_delay  {*}$outside -min 0.0 [get_ports {ring_rx_*}]
set_output_delay {*}$outside -max 3.9 [get_ports {ring_tx_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {ring_tx_*}]

# -----------------------------------------------------------------------------
# core_clk: scan ports, north edge
# -----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 4.9 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3.9 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
