# -----------------------------------------------------------------------------
# gate_drivers.tcl : buffers behind the lanes' root clock gates
# -----------------------------------------------------------------------------
# Sourced by the clock tree step ahead of its repair. A lane's root clock
# gate is the kit's only gate cell (sg13g2_slgcp_1). It drives its lane's clock pin, and
# lane 3's gate also drives scan_clk_out's port buffer at the north edge. The
# tree builder leaves these nets alone, so in run T10 lane 3's gate drove
# 569 fF with 3.55 ns of slew and lane 2's 315 fF. Every gate gets a strong
# buffer beside it, and each load more than 400 um away gets repeaters every
# 400 um on the way, in the channel east of the lanes. Lane 1's gate, whose
# net reaches less than 200 um, drove its lane's clock pin with 1.11 ns of
# slew at slow (run T13), while the lane's views are written for a sharp
# clock. Each load has repeaters of its own, numbered through the level.
#
# Until release 1.1.1 the ECO placed these buffers. The clock tree step's
# repair then saw lane 3's gate drive 2.2 mm of wire to the north edge alone,
# timed lane 3's clock about 0.5 ns late at fast, and put 2.0 ns of hold
# buffers on every input into lane 3 (run T15). The ECO's drivers moved that
# clock back, and the buffers stayed as surplus hold slack and a loss of
# setup in shift mode.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set gate_cell  [[ord::get_db] findMaster sg13g2_buf_8]
set repeat     [expr {400 * $dbu}]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_buffer {block master name x y input} {
  set inst   [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

set gate_buffers 0
set repeaters    0
for {set lane 0} {$lane < 4} {incr lane} {
  set gate   [$block findInst u_clkctl/u_lane_gate_$lane/u_cell]
  set source [$gate findITerm GCLK]
  set net    [$source getNet]
  lassign [pin_centre $source] gate_x gate_y

  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $source && [$iterm isInputSignal]} {
      lassign [pin_centre $iterm] x y
      lappend loads [list $iterm [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $x $y]
    }
  }
  set driven [new_buffer $block $gate_cell "gate_driver_$lane" $gate_x $gate_y $net]
  incr gate_buffers
  foreach load $loads {
    lassign $load iterm distance x y
    set feed  $driven
    set count [expr {int($distance / $repeat)}]
    for {set stage 1} {$stage <= $count} {incr stage} {
      set fraction [expr {double($stage) / ($count + 1)}]
      set feed [new_buffer $block $gate_cell "gate_repeater_${lane}_[incr repeaters]" \
        [expr {round($gate_x + $fraction * ($x - $gate_x))}] [expr {round($gate_y + $fraction * ($y - $gate_y))}] $feed]
    }
    $iterm disconnect
    $iterm connect $feed
  }
}
puts "gate drivers: $gate_buffers buffers beside lane clock gates, $repeaters repeaters"
global_connect
