# -----------------------------------------------------------------------------
# abstract_check.tcl : outline and pins of a LEF macro or a database
# -----------------------------------------------------------------------------
set dump [open $::env(CHECK_DUMP) w]

# -----------------------------------------------------------------------------
# LEF side
# -----------------------------------------------------------------------------
if {$::env(CHECK_TASK) eq "lef"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  set master [[ord::get_db] findMaster $::env(CHECK_DESIGN)]
  if {$master eq "NULL"} {
    error "abstract_check: no macro $::env(CHECK_DESIGN) after reading $::env(CHECK_LEFS)"
  }
  puts $dump "dbu [[ord::get_db_tech] getDbUnitsPerMicron]"
  puts $dump "outline [$master getType] [join [$master getOrigin]] [$master getWidth] [$master getHeight]"
  foreach term [$master getMTerms] {
    puts $dump "pin [$term getName] [$term getIoType] [$term getSigType]"
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        puts $dump "shape [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach box [$master getObstructions] {
    puts $dump "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  puts $dump "complete"
  close $dump
  exit
}

# -----------------------------------------------------------------------------
# Database side
# -----------------------------------------------------------------------------
# Tap shapes are the supply nets' TopMetal2 wires that reach the north or
# south die edge.
read_db $::env(CHECK_DB)
set block  [ord::get_db_block]
set die    [$block getDieArea]
set layer  [[ord::get_db_tech] findLayer TopMetal2]
puts $dump "dbu [$block getDbUnitsPerMicron]"
puts $dump "outline BLOCK [$die xMin] [$die yMin] [$die dx] [$die dy]"
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  puts $dump "pin [$term getName] [$term getIoType] [$term getSigType]"
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $dump "shape [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set term [$block findBTerm [$net getName]]
  set direction [expr {$term ne "NULL" ? [$term getIoType] : "INOUT"}]
  puts $dump "pin [$net getName] $direction [$net getSigType]"
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
        puts $dump "shape [$net getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
puts $dump "complete"
close $dump
