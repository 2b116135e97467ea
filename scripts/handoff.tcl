# -----------------------------------------------------------------------------
# handoff.tcl : netlists, pins and constraints of a level
# -----------------------------------------------------------------------------
set task  $::env(HANDOFF_TASK)
set level $::env(HANDOFF_LEVEL)
set out   $::env(HANDOFF_OUT)

# -----------------------------------------------------------------------------
# Constraints of one mode
# -----------------------------------------------------------------------------
# The mode's SDC is read against the layout and written back with every
# value resolved. With a built tree the port budgets take their reference
# register at the mean clock arrival of both corners, as in sign-off, each
# corner with its own RC. Six digits keep the core clock's 9.765625 ns period
# exact.
if {$task eq "sdc"} {
  define_corners slow fast
  foreach lib $::env(HANDOFF_LIBS_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(HANDOFF_LIBS_FAST) {
    read_liberty -corner fast $lib
  }
  read_db $::env(HANDOFF_DB)
  if {$::env(HANDOFF_SPEF_SLOW) ne ""} {
    read_spef -corner slow $::env(HANDOFF_SPEF_SLOW)
    read_spef -corner fast $::env(HANDOFF_SPEF_FAST)
  }
  set ::clock_tree_built $::env(HANDOFF_TREE)
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC_OUT)
  exit
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# West-edge pins, north to south
# -----------------------------------------------------------------------------
if {[info exists ::env(HANDOFF_PINS)]} {
  set west [[$block getDieArea] xMin]
  set rows {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box xMin] != $west} {
          continue
        }
        lappend rows [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$term getName] \
                           [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
      }
    }
  }

  set file [open $::env(HANDOFF_PINS) w]
  puts $file "position,pin,layer,x_um,y_um"
  set position 0
  foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row y name layer x
    puts $file [format "%d,%s,%s,%.3f,%.3f" [incr position] $name $layer $x $y]
  }
  close $file
  puts "handoff: $position west pins of $level written to $::env(HANDOFF_PINS)"
}

if {$task eq "pins"} {
  exit
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# Cells without a signal pin (fill, decap) are left out of the plain netlist
# only. Antenna diodes stay in it, since the SPEF holds their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_pg.v
