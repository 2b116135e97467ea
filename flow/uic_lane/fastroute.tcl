# -----------------------------------------------------------------------------
# fastroute.tcl : routing layers and capacity adjustments
# -----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# Signal wires are kept out of the TopMetal1 slots, where the top runs its
# supply trunks across the lane. A routing blockage would end up in the
# abstract, so the slots only lose their global routing capacity.
source $::env(LANE_FLOORPLAN_TCL)
foreach slot $lane_slots {
  set_global_routing_region_adjustment $slot -layer TopMetal1 -adjustment 1.0
}
