# -----------------------------------------------------------------------------
# uic_top_shift.sdc : top constraints, scan shift mode
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 9.765625 [get_ports clk]
create_clock -name tck      -period 80.0     [get_ports tck]

# -----------------------------------------------------------------------------
# Shift clocks
# -----------------------------------------------------------------------------
# Root gate k passes core edge k of every four. The clocks are sourced at the
# gates' own clock pins, so their latency is not traced through the phase
# counter that drives the enables.
set gates {
  shift_clk0     u_clkctl/u_lane_gate_0/u_cell   {1 2  9}
  shift_clk1     u_clkctl/u_lane_gate_1/u_cell   {3 4 11}
  shift_clk2     u_clkctl/u_lane_gate_2/u_cell   {5 6 13}
  shift_clk3     u_clkctl/u_lane_gate_3/u_cell   {7 8 15}
  shift_clk_top0 u_clkctl/u_group_gate_0/u_cell  {1 2  9}
  shift_clk_top1 u_clkctl/u_group_gate_1/u_cell  {3 4 11}
  shift_clk_top2 u_clkctl/u_group_gate_2/u_cell  {5 6 13}
  shift_clk_top3 u_clkctl/u_group_gate_3/u_cell  {7 8 15}
}
foreach {name cell edges} $gates {
  create_generated_clock -name $name -source [get_pins $cell/CLK] -master_clock core_clk \
    -edges $edges [get_pins $cell/GCLK]
}

# lane 3's shift clock leaves on scan_clk_out, and the tester times the scan
# ports against it
create_generated_clock -name scan_clk_out -source [get_pins u_clkctl/u_lane_gate_3/u_cell/GCLK] \
  -master_clock shift_clk3 -divide_by 1 [get_ports scan_clk_out]

# Scan load and unload run with test clocking and the shift enable on
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The ring clock mux is held on top group 2 by test_mode, but the timer
# passes both of its clocks. Its ring_clk input is cut.
set_disable_timing -from A0 -to X [get_cells u_clkctl/u_ring_clock_mux/u_cell]

source constraints/uic_top_common.tcl

# The TAP crosses to the BIST controller, which runs on a shift clock here
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks shift_clk*] -to [get_clocks tck]
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks shift_clk*]
set_false_path -hold -from [get_clocks shift_clk*] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks shift_clk*]

# -----------------------------------------------------------------------------
# shift_clk_top2: register ring, north edge
# -----------------------------------------------------------------------------
set ring [at_mean_arrival shift_clk_top2]

set_input_delay  {*}$ring -max 20.0 [get_ports {ring_rx_*}]
set_input_delay  {*}$ring -min 0.0  [get_ports {ring_rx_*}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_tx_*}]
set_output_delay {*}$ring -min 0.0  [get_ports {ring_tx_*}]

# -----------------------------------------------------------------------------
# scan_clk_out: scan ports, north edge
# -----------------------------------------------------------------------------
set_input_delay  -clock scan_clk_out -max 10.0 [get_ports scan_in*]
set_input_delay  -clock scan_clk_out -min 0.0  [get_ports scan_in*]
set_output_delay -clock scan_clk_out -max 10.0 [get_ports scan_out*]
set_output_delay -clock scan_clk_out -min 0.0  [get_ports scan_out*]
