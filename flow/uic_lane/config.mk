# -----------------------------------------------------------------------------
# config.mk : ORFS settings of the lane partition
# -----------------------------------------------------------------------------
include flow/uic_lane/synth.mk

LANE_FLOW       = flow/uic_lane
LANE_FLOORPLAN ?= build/uic_lane/floorplan

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
-include $(LANE_FLOORPLAN)/floorplan.mk

export LANE_FLOORPLAN_TCL    = $(LANE_FLOORPLAN)/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL         = $(LANE_FLOW)/pins.tcl
export MAKE_TRACKS           = $(LANE_FLOW)/tracks.tcl
export FASTROUTE_TCL         = $(LANE_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL    = $(LANE_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL   = $(LANE_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO      = 20 20
export TAPCELL_TCL           = $(LANE_FLOW)/tapcell.tcl
export PDN_TCL               = $(LANE_FLOW)/pdn.tcl
export POST_PDN_TCL          = $(LANE_FLOW)/supply_check.tcl

# Wire RC of the platform, with the cuts at the technology LEF's resistance
# as sign-off extracts them. Every stage from the floorplan on reads it in
# place of the platform's own settings.
export LAYER_PARASITICS_FILE = $(LANE_FLOW)/layer_rc.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(LANE_FLOW)/global_place.tcl
export PRE_RESIZE_TCL         = $(LANE_FLOW)/constraint_check.tcl
export PRE_DETAIL_PLACE_TCL   = $(LANE_FLOW)/place_repair.tcl

# Spare clusters at most 250 um apart, clear of the SRAM's halo
export SPARE_PITCH            = 250
export SPARE_HALO             = 20

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LANE_FLOW)/cts.tcl
export SETUP_SLACK_MARGIN     = 0.05
export HOLD_SLACK_MARGIN      = 0.05
export TNS_END_PERCENT        = 100

# -----------------------------------------------------------------------------
# Routing and finish
# -----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
