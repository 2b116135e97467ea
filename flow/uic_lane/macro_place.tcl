# -----------------------------------------------------------------------------
# macro_place.tcl : capture SRAM at the lane's east end
# -----------------------------------------------------------------------------
source $::env(LANE_FLOORPLAN_TCL)
lassign $lane_macro master x y orientation

set block  [ord::get_db_block]
set scale  [$block getDbUnitsPerMicron]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $master} continue
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

# -----------------------------------------------------------------------------
# Legality
# -----------------------------------------------------------------------------
if {[llength $placed] != 1} {
  utl::error FLW 901 "expected one $master, placed [llength $placed]"
}
set inst [lindex $placed 0]
set box  [$inst getBBox]
lassign [lmap value $lane_core {expr {round($value * $scale)}}] left bottom right top
lassign [$inst getLocation] origin_x origin_y
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]

if {[$box xMin] < $left || [$box yMin] < $bottom || [$box xMax] > $right || [$box yMax] > $top} {
  utl::error FLW 902 "[$inst getName] leaves the core"
}
if {$origin_x % $grid || $origin_y % $grid} {
  utl::error FLW 903 "[$inst getName] is off the manufacturing grid"
}
if {[$inst getOrient] ne $orientation} {
  utl::error FLW 904 "[$inst getName] is [$inst getOrient], planned $orientation"
}
