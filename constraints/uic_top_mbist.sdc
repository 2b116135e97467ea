# -----------------------------------------------------------------------------
# uic_top_mbist.sdc : top constraints, memory BIST mode
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 9.765625 [get_ports clk]
create_clock -name ring_clk -period 40.0     [get_ports ring_clk]
create_clock -name tck      -period 80.0     [get_ports tck]

# lane 3's clock leaves on scan_clk_out, as the tester's reference in shift
create_generated_clock -name scan_clk_out -source [get_pins u_clkctl/u_lane_gate_3/u_cell/GCLK] \
  -master_clock core_clk -divide_by 1 [get_ports scan_clk_out]

# Memory BIST runs on the functional clocking with scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The ring clock mux is held on ring_clk by test_mode, but the timer passes
# both of its clocks. Its test input is cut so that ring registers see one.
set_disable_timing -from A1 -to X [get_cells u_clkctl/u_ring_clock_mux/u_cell]

source constraints/uic_top_common.tcl

# -----------------------------------------------------------------------------
# ring_clk: register ring, north edge
# -----------------------------------------------------------------------------
set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 20.0 [get_ports {ring_rx_*}]
set_input_delay  {*}$ring -min 0.0  [get_ports {ring_rx_*}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_tx_*}]
set_output_delay {*}$ring -min 0.0  [get_ports {ring_tx_*}]

# The ring node hands requests and answers to the core over a four-phase
# handshake with synchronizers, and holds the data under it stable.
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# -----------------------------------------------------------------------------
# core_clk: scan ports, north edge
# -----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 4.9 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3.9 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
