# -----------------------------------------------------------------------------
# fastroute.tcl : routing layers and capacity adjustments
# -----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# The west channel holds only port buffers, so the stock reserve for pin
# access on its lower layers is not needed there. The 200 sample nets run
# north and south in it, and at the layer adjustments above its middle
# overflowed (global route after placement: 403 gcells, all in the channel).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lane_west [[[$block findInst u_lane0] getBBox] xMin]
set channel   [list 0 0 [expr {$lane_west / double($dbu)}] [expr {[[$block getDieArea] yMax] / double($dbu)}]]
set_global_routing_region_adjustment $channel -layer Metal2 -adjustment 0.15
set_global_routing_region_adjustment $channel -layer Metal3 -adjustment 0.15
