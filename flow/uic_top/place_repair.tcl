# -----------------------------------------------------------------------------
# place_repair.tcl : port buffers at their pins, repair before legalization
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# The port buffers were placed next to the lanes' pins, up to 1.4 mm from
# their die pins (run T7), and left the die pin's net unbuffered over that
# length. Each is moved to the core point nearest its pin, and the west ones
# so land in the buffer column.
set moved 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$buffer getName]]} {
    continue
  }

  # scan_clk_out's buffer stays beside lane 3's gate, which has no tree to
  # drive a wire to the north edge (3.1 ns of slew in run T8)
  set source [[$buffer findITerm A] getNet]
  set clocked 0
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [string match *gcp* [[[$iterm getInst] getMaster] getName]]} {
      set clocked 1
    }
  }
  if {$clocked} {
    continue
  }
  set pin [$term getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  incr moved
}
puts "port buffers moved to their pins: $moved"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The stock placement step repairs slew, load and fanout only, and did so
# before the port buffers moved. The detector's refresh counter and the wide
# BIST hold and enable nets were left 1.8 ns short at the slow corner, so
# setup is repaired here too, and detailed placement legalizes after.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
