# -----------------------------------------------------------------------------
# lane_insertion.tcl : mean clock insertion inside the routed lane
# -----------------------------------------------------------------------------
# The lane's Liberty view folds its clock tree into the arcs, so the top
# cannot see when the lane's registers are clocked. This session times the
# lane on its own routed database at one corner and writes the mean arrival
# at its registers, counted from its clock port, for the top's ECO.
set corner $::env(LANE_CORNER)
set kit    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist

set libs(slow) [list $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib]
set libs(fast) [list $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]

foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $::env(LANE_DB)
source $kit/setRC.tcl
exec python3 scripts/rc_corner.py --corner $corner $::env(LANE_SPEF)
read_spef $::env(LANE_SPEF)

# The clock port's driving cell would be counted into the arrival, while in
# the top the pin's arrival is timed on the top's own net
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $::env(LANE_SDC)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
read_spef $::env(LANE_SPEF)

# Source latency is the top's, so only the tree inside the lane is counted
set_clock_latency -source 0 [all_clocks]
set insertion [mean_clock_arrival core_clk]
if {$insertion <= 0.0} {
  error "lane insertion: no propagated arrival at the lane's registers"
}

set out [open $::env(LANE_INSERTION_OUT) w]
puts $out [format "set lane_insertion(%s) %.4f" $corner $insertion]
close $out
puts [format "lane insertion: %.4f ns at %s" $insertion $corner]
