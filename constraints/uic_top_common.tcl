# -----------------------------------------------------------------------------
# uic_top_common.tcl : top port budgets and crossings shared by every mode
# -----------------------------------------------------------------------------
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0.3  $clock
  set_clock_uncertainty -hold  0.05 $clock
}

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# -----------------------------------------------------------------------------
# core_clk: samples and feedback, west edge
# -----------------------------------------------------------------------------
set samples  [get_ports {adc_data_* adc_valid_*}]
set feedback [get_ports {fb_data* fb_valid}]
set cleaned  [get_ports {cln_data_* cln_valid_* fb_ready}]

set_input_delay  {*}$outside -max 4.4 $samples
set_input_delay  {*}$outside -min 0.0 $samples
set_input_delay  {*}$outside -max 4.9 $feedback
set_input_delay  {*}$outside -min 0.0 $feedback
set_output_delay {*}$outside -max 3.9 $cleaned
set_output_delay {*}$outside -min 0.0 $cleaned

# -----------------------------------------------------------------------------
# tck: test access port, north edge
# -----------------------------------------------------------------------------
# tdo changes on the falling edge of tck and is sampled on the next rising one.
set jtag [at_mean_arrival tck]

set_input_delay  {*}$jtag -max 20.0 [get_ports {tms tdi}]
set_input_delay  {*}$jtag -min 0.0  [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 20.0 [get_ports tdo]
set_output_delay {*}$jtag -min 0.0  [get_ports tdo]

# -----------------------------------------------------------------------------
# tck crossings
# -----------------------------------------------------------------------------
# The TAP exchanges a start toggle and BIST status with the core through
# synchronizers, so the crossing is bounded to a core period with no hold.
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# The three reset pins are asynchronous to every clock, so each is bounded to
# a core period and has no hold check.
set resets [get_ports {rst_n ring_rst_n trst_n}]
set_max_delay 9.765625 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
