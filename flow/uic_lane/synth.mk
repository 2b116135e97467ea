# -----------------------------------------------------------------------------
# synth.mk : lane sources, views and synthesis settings
# -----------------------------------------------------------------------------
export DESIGN_NAME     = uic_lane
export DESIGN_NICKNAME = uic_lane
export PLATFORM        = ihp-sg13g2

# -----------------------------------------------------------------------------
# Sources and views
# -----------------------------------------------------------------------------
LANE_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/uic_lane.json"))["files"]))')
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM          = RM_IHPSG13_2P_1024x32_c2_bm_bist

export VERILOG_FILES        = $(LANE_SOURCES)
export SYNTH_HDL_FRONTEND   = slang
export SDC_FILE             = constraints/uic_lane_flow.sdc
export LANE_SDC             = constraints/uic_lane_flow.sdc

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

export CORNERS              = slow fast
export LIB_FILES            = $(SLOW_LIB_FILES)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export SYNTH_HIERARCHICAL   = 1
export ABC_AREA             = 1
export REMOVE_ABC_BUFFERS   = 1

# Multipliers are Booth-mapped ahead of the first coarse pass (8 in the notch
# channel, 8 in the predictor). The carry network is the stock Brent-Kung map,
# since the lane's error-to-weight loop places with slack to spare.
export SYNTH_CANONICALIZE_TCL = flow/synth_booth.tcl
export SYNTH_BOOTH_COUNT      = 16
export SYNTH_OPERATIONS_ARGS  = -booth
