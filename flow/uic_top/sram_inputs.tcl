# -----------------------------------------------------------------------------
# sram_inputs.tcl : hold delay cells beside the SRAM input pins
# -----------------------------------------------------------------------------
# Sourced by the ECO after its repair, before legalization. Hold repair puts
# its delay cells beside the driver, so a delay cell that feeds an SRAM input
# can drive the whole wire to the pin with its weak output. In run T10f
# u_work_bank0/hold3007 drove A_DIN[22] over 174 um with 0.62 ns of slew
# (at most 0.595). A delay cell whose only load is an SRAM pin more than
# 40 um away is moved in front of that pin, so that the stronger driver
# ahead of it takes the wire.
source flow/uic_top/macro_front.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round(($::env(SRAM_HALO) + 6.0) * $dbu)}]
set far   [expr {40 * $dbu}]

set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm X]]
  if {[llength $loads] != 1} {
    continue
  }
  set pin   [lindex $loads 0]
  set macro [$pin getInst]
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
  lassign [$inst getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $far} {
    continue
  }
  lassign [in_front [$macro getBBox] $pin_x $pin_y $reach] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  incr moved
}
puts "sram inputs: $moved delay cells moved in front of their SRAM pins"
