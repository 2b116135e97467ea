# -----------------------------------------------------------------------------
# macro_front.tcl : spot in front of an SRAM pin
# -----------------------------------------------------------------------------
# The spot lies outside the macro edge nearest the pin, reach DBU away.
# Placement's own test compares the pin's centre with the edges, and so took
# the pins on the west edge of the turned SRAMs for north ones (run T10f).
proc in_front {macro x y reach} {
  set gaps [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] \
                 [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { return [list [expr {[$macro xMin] - $reach}] $y] }
    1 { return [list [expr {[$macro xMax] + $reach}] $y] }
    2 { return [list $x [expr {[$macro yMin] - $reach}]] }
    3 { return [list $x [expr {[$macro yMax] + $reach}]] }
  }
}
