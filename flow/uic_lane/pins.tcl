# -----------------------------------------------------------------------------
# pins.tcl : lane pins on the west and east edges
# -----------------------------------------------------------------------------
source $::env(LANE_FLOORPLAN_TCL)

foreach {name side x y} $lane_pins {
  place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.80 0.30} \
    -force_to_die_boundary
}
