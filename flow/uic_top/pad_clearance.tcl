# -----------------------------------------------------------------------------
# pad_clearance.tcl : TopMetal2 straps cut clear of the tap pads
# -----------------------------------------------------------------------------
# The grid generator repairs the strips beside the north and south lanes with
# TopMetal2 straps of both nets, which cross the tap pads that are laid after
# it (run T8: VDD to VSS on TopMetal2 at 158.82, 16.5 um). Each such strap is
# cut around every pad of the other net, with its vias under the removed part.
proc clear_tap_pads {block taps pad_size} {
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set tm2   [[ord::get_db_tech] findLayer TopMetal2]
  set clear [expr {round(2.0 * $dbu)}]
  set half  [expr {round($pad_size * $dbu / 2)}]

  set pads {}
  foreach {net x} $taps {
    set centre [expr {round($x * $dbu)}]
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $tm2 && [$box xMin] == $centre - $half
            && [$box xMax] == $centre + $half && ([$box yMin] == [$die yMin] || [$box yMax] == [$die yMax])} {
          lappend pads [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set cut 0
  set removed 0
  foreach pad $pads {
    lassign $pad pad_net px1 py1 px2 py2
    set other [expr {$pad_net eq "VDD" ? "VSS" : "VDD"}]
    set x1 [expr {$px1 - $clear}]
    set x2 [expr {$px2 + $clear}]
    set y1 [expr {$py1 - $clear}]
    set y2 [expr {$py2 + $clear}]
    foreach wire [[$block findNet $other] getSWires] {
      foreach box [$wire getWires] {
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
          continue
        }
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {[$via getTopLayer] eq $tm2} {
            odb::dbSBox_destroy $box
            incr removed
          }
          continue
        }
        if {[$box getTechLayer] ne $tm2} {
          continue
        }
        set type [$box getWireShapeType]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx1 by1 bx2 by2
        odb::dbSBox_destroy $box
        if {$bx1 < $x1} {
          odb::dbSBox_create $wire $tm2 $bx1 $by1 $x1 $by2 $type
        }
        if {$bx2 > $x2} {
          odb::dbSBox_create $wire $tm2 $x2 $by1 $bx2 $by2 $type
        }
        incr cut
      }
    }
  }
  puts "tap pads: [llength $pads], straps cut clear of them: $cut, vias removed: $removed"
}
