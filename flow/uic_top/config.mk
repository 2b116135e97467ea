# -----------------------------------------------------------------------------
# config.mk : ORFS settings of the top level
# -----------------------------------------------------------------------------
export DESIGN_NAME     = uic_top
export DESIGN_NICKNAME = uic_top
export PLATFORM        = ihp-sg13g2

TOP_FLOW      = flow/uic_top
TOP_FLOORPLAN = build/uic_top/floorplan
LANE_ABSTRACT = build/uic_lane/abstract

# -----------------------------------------------------------------------------
# Sources and views
# -----------------------------------------------------------------------------
TOP_SOURCES ?= $(shell python3 flow/uic_top/sources.py) $(OBJECTS_DIR)/uic_lane_blackbox.sv
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        = RM_IHPSG13_1P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_1024x32_c2_bm_bist

export VERILOG_FILES        = $(TOP_SOURCES)
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_BLACKBOXES     = uic_lane
export SDC_FILE             = constraints/uic_top_flow.sdc
export TOP_SDC              = constraints/uic_top_flow.sdc

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) \
                              $(LANE_ABSTRACT)/uic_lane.lef
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds) \
                              build/uic_lane/eco/results/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(LANE_ABSTRACT)/uic_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(LANE_ABSTRACT)/uic_lane_fast.lib
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Synthesis maps on the slow library and reads the lane as a port list alone,
# so that the top can be synthesized before a lane has been placed. Later
# stages read both corners with the lane's views.
export CORNERS              = slow fast
export LIB_FILES            = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                              $(ADDITIONAL_LIBS)

# Wire RC of the platform, with the cuts at the technology LEF's resistance
# as sign-off extracts them (layer_rc.tcl). Every stage from the floorplan
# on reads it in place of the platform's own settings.
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export SYNTH_HIERARCHICAL   = 1
export ABC_AREA             = 1
export REMOVE_ABC_BUFFERS   = 1

# The butterfly's two multipliers are Booth-mapped ahead of the first coarse
# pass. The top keeps the Kogge-Stone carry network: with Brent-Kung the
# butterfly's multiplicand sum (fetch to multiplicand_a) placed at +0.105 ns,
# below the 0.17 ns that sign-off reads under the flow at the FFT's data.
export SYNTH_CANONICALIZE_TCL = flow/synth_booth.tcl
export SYNTH_BOOTH_COUNT      = 2
export SYNTH_OPERATIONS_ARGS  = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
-include $(TOP_FLOORPLAN)/floorplan.mk

export TOP_FLOORPLAN_DIR     = $(TOP_FLOORPLAN)
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL         = $(TOP_FLOORPLAN)/pins.tcl
export MACRO_PLACEMENT_TCL   = $(TOP_FLOORPLAN)/macros.tcl
export SRAM_HALO             = 10
export MACRO_PLACE_HALO      = $(SRAM_HALO) $(SRAM_HALO)
export MAKE_TRACKS           = $(TOP_FLOW)/tracks.tcl
export FASTROUTE_TCL         = $(TOP_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL    = $(TOP_FLOW)/scan_replace.tcl
export TAPCELL_TCL           = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL               = $(TOP_FLOW)/pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# The top's own cells fill a few percent of the core. The placer's
# routability mode kept the overflow near 0.6 for over 1,300 iterations at
# that density, so it is off, and congestion is judged by global route.
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/global_place.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW)/place_repair.tcl

# Spare clusters at most 250 um apart, clear of the SRAMs' halos
export SPARE_PITCH            = 250
export SPARE_HALO             = $(SRAM_HALO)

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/cts.tcl
# Sign-off read setup 0.17 ns below the flow's figure at the FFT's bank data
# in run T8, so setup repair keeps that much in hand.
export SETUP_SLACK_MARGIN     = 0.15
export HOLD_SLACK_MARGIN      = 0.05

# Repair aims below the limits, since the SRAMs' 0.595 ns input slew limit
# was missed at sign-off by 0.14 ns in run T7 after passing in the flow.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# A cloned clock gate takes scan_clk_out away from the pin that its generated
# clock names, so repair never clones.
export SKIP_GATE_CLONING      = 1
export TNS_END_PERCENT        = 100

# -----------------------------------------------------------------------------
# Routing and finish
# -----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
