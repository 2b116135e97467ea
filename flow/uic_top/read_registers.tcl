# -----------------------------------------------------------------------------
# read_registers.tcl : SRAM read registers back in front of their pins
# -----------------------------------------------------------------------------
# Sourced by the ECO on the routed database. Placement means to put each
# read register in front of its SRAM pin, but some stood up to 280 um away,
# and in run T10e u_power_bank0's A_DOUT[17] drove 67.3 fF against its 64 fF
# limit. A register more than 80 um from its pin goes back to the spot
# in front of it, outside the halo, and the ECO legalizes it there and routes
# its nets again.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round(($::env(SRAM_HALO) + 6.0) * $dbu)}]
set far   [expr {80 * $dbu}]

source flow/uic_top/macro_front.tcl

set moved 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    lassign [in_front $macro $pin_x $pin_y $reach] x y
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {$register eq $inst || ![[$register getMaster] isSequential]} {
        continue
      }
      lassign [$register getLocation] register_x register_y
      if {abs($register_x - $pin_x) + abs($register_y - $pin_y) <= $far} {
        continue
      }
      set master [$register getMaster]
      $register setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      incr moved
    }
  }
}
puts "read registers: $moved moved back in front of their SRAM pins"
