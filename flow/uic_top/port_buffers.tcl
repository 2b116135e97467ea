# -----------------------------------------------------------------------------
# port_buffers.tcl : stronger buffers on the long west-channel inputs
# -----------------------------------------------------------------------------
# Sourced by the ECO on the routed database. The input port buffers sit at
# their die pins and drive up to 1.3 mm of the west channel to a lane's pin.
# A sg13g2_buf_1 there met its 300 fF limit at the flow's nominal RC, and
# sign-off's maximum RC put adc_data_0[8]'s net at 302.8 fF, which the
# resizer had found and left (run T12a). Every sg13g2_buf_1 on an input
# port whose net reaches more than 800 um takes sg13g2_buf_2 (600 fF).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {800 * $dbu}]

set resized 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || [$term getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$term getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[[$buffer getMaster] getName] ne "sg13g2_buf_1"} {
      continue
    }
    set output [$buffer findITerm X]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    lassign [$buffer getLocation] x y
    set far 0
    foreach load [[$output getNet] getITerms] {
      if {$load eq $output} {
        continue
      }
      set box [$load getBBox]
      set far [expr {max($far, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
    }
    if {$far > $reach} {
      replace_cell [$buffer getName] sg13g2_buf_2
      incr resized
    }
  }
}
puts "port buffers: $resized on nets over 800 um take sg13g2_buf_2"
