# -----------------------------------------------------------------------------
# lane_clock.tcl : lane registers brought to the top's mean clock arrival
# -----------------------------------------------------------------------------
# Sourced by the ECO on the routed database. The lanes' root gates hang at
# the top of core_clk's tree, ahead of the delay chain that the tree builder
# put in front of the top's registers, so in run T10e the lanes' registers
# were clocked about 1.2 ns before the top's at the slow corner. Their sample
# outputs then missed output hold against the mean, and so did the one scan
# crossing into the top on the same edge. Each lane's gate gets a delay
# chain in front of its clock pin, grown until the lane's registers, at the
# pin's arrival plus the lane's own mean insertion, reach the top's mean. The
# chain sits ahead of the gate so that scan_clk_out keeps lane 3's phase.
source /opt/signoff/sdc.tcl
source $::env(LANE_INSERTION)

set block [ord::get_db_block]

# slow-corner arrival in ns, midway between early and late, as the SDC's
# mean takes it
proc slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  expr {[dict get $arrival core_clk slow] * 1e9}
}

proc top_mean {} {
  set times [lmap {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict get $corners slow
  }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}
}

proc add_stage {block master gate name} {
  set clock_pin [$gate findITerm CLK]
  set input     [$clock_pin getNet]
  set stage     [odb::dbInst_create $block $master $name]
  set output    [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  lassign [$gate getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  $clock_pin disconnect
  [$stage findITerm A] connect $input
  [$stage findITerm X] connect $output
  $clock_pin connect $output
}

# -----------------------------------------------------------------------------
# Delay chains
# -----------------------------------------------------------------------------
# Delay cells take the bulk of the gap and buffers the last tenth of a
# nanosecond, so the lanes land within 0.1 ns of the mean.
set delay_cell  [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set buffer_cell [[ord::get_db] findMaster sg13g2_buf_4]
set mean [top_mean]
puts [format "lane clock: top mean %.3f ns, lane insertion %.3f ns" $mean $lane_insertion(slow)]

for {set lane 0} {$lane < 4} {incr lane} {
  set gate  [$block findInst u_clkctl/u_lane_gate_$lane/u_cell]
  set start [expr {[slow_arrival u_lane$lane/clk] + $lane_insertion(slow)}]
  set lane_mean $start
  set stages 0
  while {$stages < 12} {
    set gap [expr {$mean - $lane_mean}]
    if {$gap < 0.1} {
      break
    }
    set master [expr {$gap > 0.4 ? $delay_cell : $buffer_cell}]
    add_stage $block $master $gate "eco_lane_clock_${lane}_$stages"
    incr stages
    set lane_mean [expr {[slow_arrival u_lane$lane/clk] + $lane_insertion(slow)}]
  }
  puts [format "lane clock: lane %d registers from %.3f to %.3f ns with %d stages" \
    $lane $start $lane_mean $stages]
}
global_connect
