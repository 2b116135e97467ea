# -----------------------------------------------------------------------------
# global_place.tcl : SRAM read registers, scan stitching, spare cells
# -----------------------------------------------------------------------------
# The read data of every SRAM is registered next to its pins. The placer
# left those registers up to 200 um away (run T7), which put 85 fF on the
# macros' outputs against their 64 fF limit, so each one is moved in front
# of its pin before repair and legalization. The spot lies just outside the
# macro's halo, since inside it the legalizer moved them up to 250 um away
# (run T8), and beyond the edge nearest the pin, since the turned SRAMs'
# pins lie on their west edge (run T10f).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round(($::env(SRAM_HALO) + 6.0) * $dbu)}]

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
    set pin [$iterm getBBox]
    lassign [in_front $macro [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] \
      $reach] x y
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {$register eq $inst || ![[$register getMaster] isSequential]} {
        continue
      }
      set master [$register getMaster]
      $register setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      incr moved
    }
  }
}
puts "SRAM read registers moved beside their pins: $moved"

source flow/uic_top/scan_stitch.tcl

# Spares in the logic region east of the lanes' channel, which the floorplan
# generator gives
package require json
set plan [open $::env(TOP_FLOORPLAN_DIR)/floorplan.json]
set ::env(SPARE_WEST) [lindex [dict get [json::json2dict [read $plan]] logic_region] 0]
close $plan
source flow/spare_cells.tcl
