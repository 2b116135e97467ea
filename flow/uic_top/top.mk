# -----------------------------------------------------------------------------
# top.mk : top-level targets, synthesis to placement
# -----------------------------------------------------------------------------
TOP_CONFIG    = flow/uic_top/config.mk
TOP_BUILD     = build/uic_top
TOP_RESULTS   = $(TOP_BUILD)/results
TOP_REPORTS   = $(TOP_BUILD)/reports
TOP_FLOORPLAN = $(TOP_BUILD)/floorplan
TOP_STAMPS    = $(TOP_BUILD)/stamps
LANE_ABSTRACT = build/uic_lane/abstract
LANE_VIEW_DB   ?= build/uic_lane/eco/results/6_final.odb
LANE_VIEW_RC   ?= $(PARASITICS_LANE)
LANE_VIEW_SPEF  = $(LANE_VIEW_RC)/slow_1p08V_125C.spef $(LANE_VIEW_RC)/fast_1p32V_m40C.spef \
                  $(LANE_VIEW_RC)/typ_1p20V_25C.spef
LANE_PLAN_JSON = build/uic_lane/floorplan/floorplan.json
LANE_VIEWS    = $(LANE_ABSTRACT)/uic_lane.lef $(LANE_ABSTRACT)/uic_lane_slow.lib $(LANE_ABSTRACT)/uic_lane_fast.lib \
                $(LANE_ABSTRACT)/uic_lane_typ.lib

TOP_RTL      := $(shell python3 flow/uic_top/sources.py) rtl/uic_lane.sv
TOP_SDC       = constraints/uic_top_flow.sdc
LANE_VIEW_SDC = constraints/uic_lane_func.sdc
TOP_FLOORPLAN_HOOKS = $(addprefix flow/uic_top/,tracks.tcl fastroute.tcl scan_replace.tcl tapcell.tcl pdn.tcl \
                        pad_clearance.tcl)
TOP_PLACE_HOOKS     = $(addprefix flow/uic_top/,global_place.tcl macro_front.tcl scan_stitch.tcl place_repair.tcl) \
                      flow/spare_cells.tcl
TOP_RC              = flow/uic_top/layer_rc.tcl scripts/cut_resistance.tcl

TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(TOP_CONFIG) \
             NUM_CORES=$(NUM_CORES) \
             WORK_HOME=$(TOP_BUILD) \
             RESULTS_DIR=$(TOP_RESULTS) \
             REPORTS_DIR=$(TOP_REPORTS) \
             LOG_DIR=$(TOP_BUILD)/logs \
             OBJECTS_DIR=$(TOP_BUILD)/objects

TOP_OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: top-synth lane-abstract top-floorplan top-place top-report .top-always

# A stamp is rewritten only when the content of its inputs or settings
# changes, so a stage reruns on new content and never on a new date alone.
define top_stamp
	@mkdir -p $(TOP_STAMPS)
	@sha256sum $(2) > $(TOP_STAMPS)/$(1).inputs
	@{ cat $(TOP_STAMPS)/$(1).inputs; echo "$(3)"; } | sha256sum > $(TOP_STAMPS)/$(1).new
	@if cmp -s $(TOP_STAMPS)/$(1).new $(TOP_STAMPS)/$(1).sha; then rm $(TOP_STAMPS)/$(1).new; \
	 else mv $(TOP_STAMPS)/$(1).new $(TOP_STAMPS)/$(1).sha; fi
endef

# -----------------------------------------------------------------------------
# Synthesis, lanes as black boxes
# -----------------------------------------------------------------------------
top-synth: $(TOP_RESULTS)/1_synth.v

$(TOP_STAMPS)/synth.sha: .top-always
	$(call top_stamp,synth,$(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) flow/synth_booth.tcl,$(NUM_CORES))

# The lane enters synthesis as its port list alone, so that its instances
# carry no parameters of its body.
$(TOP_RESULTS)/1_synth.v: $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_BUILD)/objects
	{ sed -n '/^module uic_lane/,/^);/p' rtl/uic_lane.sv; echo endmodule; } > $(TOP_BUILD)/objects/uic_lane_blackbox.sv
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# -----------------------------------------------------------------------------
# Lane views from the routed lane
# -----------------------------------------------------------------------------
# Each Liberty view is written in a session with its corner alone, since with
# both corners loaded the fast view takes the slow clock-to-output. Each
# reads its own corner's parasitics, extracted as sign-off extracts them.
lane-abstract: $(LANE_ABSTRACT)/uic_lane.lef

$(TOP_STAMPS)/lane_abstract.sha: .top-always $(LANE_VIEW_DB) $(LANE_VIEW_RC)/slow_1p08V_125C.spef
	$(call top_stamp,lane_abstract,$(LANE_VIEW_DB) $(LANE_VIEW_SPEF) $(LANE_VIEW_SDC) $(LANE_VIEW_SDC_PARTS) \
	  $(LANE_VIEW_LIBS) $(LANE_PLAN_TCL) flow/uic_top/lane_abstract.tcl scripts/rc_corner.py,$(NUM_CORES))

LANE_PLAN_TCL = build/uic_lane/floorplan/floorplan.tcl
LANE_VIEW_SDC_PARTS = constraints/uic_lane_common.tcl
LANE_VIEW_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C, \
                   $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(corner).lib) \
                 $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C, \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_$(corner).lib)
LANE_VIEW_RUN = LANE_DB=$(LANE_VIEW_DB) LANE_SDC=$(LANE_VIEW_SDC) LANE_ABSTRACT=$(LANE_ABSTRACT) \
                LANE_PLAN_TCL=$(LANE_PLAN_TCL)

$(LANE_ABSTRACT)/uic_lane.lef: $(TOP_STAMPS)/lane_abstract.sha
	@mkdir -p $(LANE_ABSTRACT)
	set -o pipefail; for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C typ:typ_1p20V_25C; do \
	  $(LANE_VIEW_RUN) LANE_CORNER=$${corner%%:*} LANE_SPEF=$(LANE_VIEW_RC)/$${corner#*:}.spef \
	    $(TOP_OPENROAD) flow/uic_top/lane_abstract.tcl 2>&1 | tee $(LANE_ABSTRACT)/$${corner%%:*}.log || exit 1; \
	done

# -----------------------------------------------------------------------------
# Floorplan: generated outline, lanes, SRAM column, pins, grid, scan flops
# -----------------------------------------------------------------------------
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_STAMPS)/plan.sha: .top-always $(TOP_RESULTS)/1_synth.v $(LANE_ABSTRACT)/uic_lane.lef
	$(call top_stamp,plan,$(TOP_RESULTS)/1_synth.v $(LANE_ABSTRACT)/uic_lane.lef $(LANE_PLAN_JSON) flow/top_floorplan.py,)

$(TOP_FLOORPLAN)/floorplan.mk: $(TOP_STAMPS)/plan.sha
	python3 flow/top_floorplan.py $(TOP_RESULTS)/1_synth.v --lane-lef $(LANE_ABSTRACT)/uic_lane.lef \
	  --lane-plan $(LANE_PLAN_JSON) --out $(TOP_FLOORPLAN)

$(TOP_STAMPS)/floorplan.sha: .top-always $(TOP_FLOORPLAN)/floorplan.mk
	$(call top_stamp,floorplan,$(TOP_RESULTS)/1_synth.v $(TOP_FLOORPLAN)/floorplan.mk $(TOP_FLOORPLAN)/*.tcl \
	  $(LANE_VIEWS) $(TOP_SDC) $(TOP_CONFIG) $(TOP_FLOORPLAN_HOOKS) $(TOP_RC),$(NUM_CORES))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	$(TOP_ORFS) do-1_synth do-floorplan

# -----------------------------------------------------------------------------
# Placement and scan stitching
# -----------------------------------------------------------------------------
top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_STAMPS)/place.sha: .top-always $(TOP_RESULTS)/2_floorplan.odb
	$(call top_stamp,place,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_CONFIG) $(TOP_PLACE_HOOKS) $(TOP_RC),$(NUM_CORES))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sha
	$(TOP_ORFS) do-place
	$(call spare_count,$@,place,$(TOP_REPORTS)/spares_place.txt)

# -----------------------------------------------------------------------------
# Clock tree, routing and GDS
# -----------------------------------------------------------------------------
TOP_ROUTE_CORES = 8
TOP_ROUTE_ORFS  = $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES)

.PHONY: top-cts top-grt top-route top-final
top-cts:   $(TOP_RESULTS)/4_cts.odb
top-grt:   $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef: \
  $(TOP_RESULTS)/6_final.gds ;

$(TOP_STAMPS)/cts.sha: .top-always $(TOP_RESULTS)/3_place.odb
	$(call top_stamp,cts,$(TOP_RESULTS)/3_place.odb $(TOP_CONFIG) $(TOP_SDC) flow/uic_top/cts.tcl flow/uic_top/gate_drivers.tcl $(TOP_RC),$(TOP_ROUTE_CORES))
$(TOP_STAMPS)/grt.sha: .top-always $(TOP_RESULTS)/4_cts.odb
	$(call top_stamp,grt,$(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) flow/uic_top/fastroute.tcl $(TOP_RC),$(TOP_ROUTE_CORES))
$(TOP_STAMPS)/route.sha: .top-always $(TOP_RESULTS)/5_1_grt.odb
	$(call top_stamp,route,$(TOP_RESULTS)/5_1_grt.odb $(TOP_CONFIG),$(TOP_ROUTE_CORES))
$(TOP_STAMPS)/final.sha: .top-always $(TOP_RESULTS)/5_route.odb
	$(call top_stamp,final,$(TOP_RESULTS)/5_route.odb $(TOP_CONFIG) $(TOP_RC),$(TOP_ROUTE_CORES))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha
	rm -f $(TOP_RESULTS)/4_*
	$(TOP_ROUTE_ORFS) do-cts
	$(call spare_count,$@,cts,$(TOP_REPORTS)/spares_cts.txt)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.sha
	rm -f $(TOP_RESULTS)/5_*
	$(TOP_ROUTE_ORFS) do-grt
	$(call spare_count,$@,grt,$(TOP_REPORTS)/spares_grt.txt)

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.sha
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.*
	$(TOP_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call spare_count,$@,route,$(TOP_REPORTS)/spares_route.txt)

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final.sha
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_ROUTE_ORFS) do-finish do-gds
	$(call spare_count,$(TOP_RESULTS)/6_final.odb,final,$(TOP_REPORTS)/spares_final.txt)

# -----------------------------------------------------------------------------
# Placed timing per mode, channels and congestion
# -----------------------------------------------------------------------------
TOP_SRAMS      = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
TOP_LIBS_slow := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach m,$(TOP_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) \
                 $(LANE_ABSTRACT)/uic_lane_slow.lib
TOP_LIBS_fast := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach m,$(TOP_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib) \
                 $(LANE_ABSTRACT)/uic_lane_fast.lib

top-report: $(TOP_RESULTS)/3_place.odb
	@mkdir -p $(TOP_REPORTS)
	TOP_DB=$< TOP_REPORT=$(TOP_REPORTS)/placed $(TOP_OPENROAD) flow/uic_top/report_place.tcl \
	  2>&1 | tee $(TOP_REPORTS)/placed.log
	@for corner in slow fast; do \
	  for mode in func shift capture mbist; do \
	    REPORT_ODB=$< REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_SDC=constraints/uic_top_$$mode.sdc \
	    REPORT_LIBS_SLOW="$(TOP_LIBS_slow)" REPORT_LIBS_FAST="$(TOP_LIBS_fast)" \
	    $(TOP_OPENROAD) flow/report_modes.tcl | grep '^mode ' || exit 1; \
	  done; \
	done | tee $(TOP_REPORTS)/modes.txt

# -----------------------------------------------------------------------------
# Supply drop of the placed top
# -----------------------------------------------------------------------------
# Top and lane power of each workload (W), from the sign-off run on T9e and
# make ir-shift on T9e with L6f
GRID_WORKLOADS = func 0.03207 0.03477 shift 0.06006 0.01039

.PHONY: top-grid-estimate
top-grid-estimate: $(TOP_RESULTS)/3_place.odb
	@mkdir -p $(TOP_REPORTS)/grid
	set -o pipefail; \
	GRID_DB=$< GRID_SDC=$(TOP_RESULTS)/3_place.sdc GRID_POWER=$(TOP_FLOORPLAN)/power.tcl \
	GRID_OUT=$(TOP_REPORTS)/grid LANE_LIB=$(LANE_ABSTRACT)/uic_lane_typ.lib GRID_WORKLOADS="$(GRID_WORKLOADS)" \
	  $(TOP_OPENROAD) flow/uic_top/grid_estimate.tcl 2>&1 | tee $(TOP_REPORTS)/grid/grid.log
	@grep -E '^grid_estimate|Worstcase|Average IR|Net' $(TOP_REPORTS)/grid/grid.log

# -----------------------------------------------------------------------------
# ECO on the routed top
# -----------------------------------------------------------------------------
# The top's final views are those of the ECO, which repairs what sign-off finds
# on the routed database (hold, slew and load, bare ports) with its extracted
# parasitics. The cells are the platform's dont-use list.
#
# Each pass reads the sign-off's parasitics of its database: the database is
# extracted as sign-off extracts it, with the technology LEF's cut
# resistances, and read at maximum RC at slow and minimum RC at fast. The
# flow's nominal SPEF at both corners had left power bank 1's write data at
# +0.022 ns of hold at sign-off in release 1.1, against the 0.1 ns asked.
#
# It runs in two passes. The first moves the port registers' clocks and
# repairs, and is routed and extracted. The second sets the lanes' clocks
# against the mean on those parasitics, since a net that a step rewires keeps
# its old extracted load until it is routed again (run T10e2). The lanes'
# gate drivers are placed by the clock tree step since release 1.2.
TOP_ECO        = $(TOP_BUILD)/eco
TOP_FIRST      = $(TOP_ECO)/first
TOP_FINAL      = $(TOP_ECO)/results
TOP_DONT_USE   = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
TOP_FILL       = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
TOP_ECO_STEPS  = flow/uic_top/port_clock.tcl flow/uic_top/read_registers.tcl flow/uic_top/port_buffers.tcl
TOP_ECO_CLOCK_STEPS = flow/uic_top/lane_clock.tcl
TOP_ECO_POST_STEPS  = flow/uic_top/sram_inputs.tcl

# Run T10's first ECO passed the FFT's bank write data at +0.38 ns on the
# flow's nominal SPEF, which sign-off's maximum RC read as -0.13 ns, and left
# an SRAM data input 5% over its slew limit. Setup is repaired here with 0.6 ns
# in hand and slew with 30%, and slew again after hold repair. Run T10f left
# two nets over the antenna ratio after one round of diodes.
#
# Hold is repaired to 0.15 ns for a sign-off target of 0.05 ns. A net that
# the ECO rebuilds is timed on wire-load estimates until it is routed. In
# release 1.1 the second pass's slew repair sped up power bank 1's write data
# by 0.15 ns, and that path, passed at +0.101 ns on the estimates, was timed
# at +0.056 ns once routed and extracted. Hold repair keeps 0.2 ns of setup
# for the sign-off target of 0.17 ns.
TOP_ECO_MARGINS = ECO_SETUP_MARGIN=0.6 ECO_SLEW_MARGIN=30 ECO_REPAIR_AFTER_HOLD=1 ECO_ANTENNA_ROUNDS=3 \
                  ECO_HOLD_MARGIN=0.15 ECO_HOLD_SETUP_MARGIN=0.2

TOP_SRAM_HALO := $(shell sed -n 's/^export SRAM_HALO *= *//p' $(TOP_CONFIG))

TOP_ECO_RUN = SRAM_HALO=$(TOP_SRAM_HALO) ECO_MODE_SDC=$(TOP_SDC) ECO_LIBS_SLOW="$(TOP_LIBS_slow)" ECO_LIBS_FAST="$(TOP_LIBS_fast)" \
              ECO_FASTROUTE=flow/uic_top/fastroute.tcl ECO_MIN_LAYER=Metal2 ECO_MAX_LAYER=TopMetal1 \
              ECO_PORT_BUFFER=sg13g2_buf_2 ECO_POST_STEPS="$(TOP_ECO_POST_STEPS)" $(TOP_ECO_MARGINS) \
              ECO_LAYER_RC=flow/uic_top/layer_rc.tcl \
              PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 DONT_USE_CELLS="$(TOP_DONT_USE)" \
              FILL_CELLS="$(TOP_FILL)" openroad -no_init -no_splash -threads $(TOP_ROUTE_CORES) -exit flow/eco.tcl

.PHONY: top-eco
top-eco: $(TOP_FINAL)/6_final.gds

$(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.sdc $(TOP_FINAL)/6_final.spef: \
  $(TOP_FINAL)/6_final.gds ;

$(TOP_STAMPS)/eco.sha: .top-always $(TOP_RESULTS)/6_final.gds
	$(call top_stamp,eco,$(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef) $(TOP_CONFIG) \
	  flow/eco.tcl flow/uic_top/fastroute.tcl flow/uic_top/supply_patch.tcl $(TOP_ECO_STEPS) $(TOP_ECO_CLOCK_STEPS) $(TOP_ECO_POST_STEPS) \
	  flow/uic_top/macro_front.tcl \
	  flow/uic_top/lane_insertion.tcl $(LANE_VIEW_DB) $(LANE_VIEW_SPEF) $(LANE_VIEW_SDC) $(TOP_SDC) \
	  $(TOP_RC) $(PARASITICS_TOOLS) \
	  $(TOP_FLOORPLAN)/power.tcl,$(TOP_ROUTE_CORES) $(TOP_ECO_MARGINS))

$(TOP_FINAL)/6_final.gds: $(TOP_STAMPS)/eco.sha
	rm -rf $(TOP_ECO)
	mkdir -p $(TOP_FINAL) $(TOP_ECO)/reports $(TOP_ECO)/logs $(TOP_FIRST)/results $(TOP_FIRST)/reports $(TOP_FIRST)/logs
	set -o pipefail; \
	PATCH_DB=$(TOP_RESULTS)/6_final.odb PATCH_POWER=$(TOP_FLOORPLAN)/power.tcl PATCH_OUT=$(TOP_ECO)/supply_patch.odb \
	  openroad -no_init -no_splash -exit flow/uic_top/supply_patch.tcl 2>&1 | tee $(TOP_ECO)/logs/supply_patch.log
	$(call extract_corners,$(TOP_ECO)/supply_patch.odb,$(TOP_ECO)/parasitics)
	set -o pipefail; \
	ECO_DB=$(TOP_ECO)/supply_patch.odb ECO_SPEF_SLOW=$(TOP_ECO)/parasitics/slow_1p08V_125C.spef \
	ECO_SPEF_FAST=$(TOP_ECO)/parasitics/fast_1p32V_m40C.spef ECO_STEPS="$(TOP_ECO_STEPS)" \
	ECO_RESULTS=$(TOP_FIRST)/results ECO_REPORTS=$(TOP_FIRST)/reports \
	  $(TOP_ECO_RUN) 2>&1 | tee $(TOP_FIRST)/logs/eco.log
	$(TOP_ROUTE_ORFS) RESULTS_DIR=$(TOP_FIRST)/results LOG_DIR=$(TOP_FIRST)/logs REPORTS_DIR=$(TOP_FIRST)/reports \
	  OBJECTS_DIR=$(TOP_ECO)/objects do-6_final.sdc do-6_report
	$(call extract_corners,$(TOP_FIRST)/results/6_final.odb,$(TOP_FIRST)/parasitics)
	set -o pipefail; \
	$(LANE_VIEW_RUN) LANE_CORNER=slow LANE_SPEF=$(LANE_VIEW_RC)/slow_1p08V_125C.spef \
	LANE_INSERTION_OUT=$(TOP_ECO)/lane_insertion.tcl \
	  openroad -no_init -no_splash -exit flow/uic_top/lane_insertion.tcl 2>&1 | tee $(TOP_ECO)/logs/lane_insertion.log
	set -o pipefail; \
	ECO_DB=$(TOP_FIRST)/results/6_final.odb ECO_SPEF_SLOW=$(TOP_FIRST)/parasitics/slow_1p08V_125C.spef \
	ECO_SPEF_FAST=$(TOP_FIRST)/parasitics/fast_1p32V_m40C.spef \
	ECO_STEPS="$(TOP_ECO_CLOCK_STEPS)" LANE_INSERTION=$(TOP_ECO)/lane_insertion.tcl \
	ECO_RESULTS=$(TOP_FINAL) ECO_REPORTS=$(TOP_ECO)/reports \
	  $(TOP_ECO_RUN) 2>&1 | tee $(TOP_ECO)/logs/eco.log
	$(TOP_ROUTE_ORFS) RESULTS_DIR=$(TOP_FINAL) LOG_DIR=$(TOP_ECO)/logs REPORTS_DIR=$(TOP_ECO)/reports \
	  OBJECTS_DIR=$(TOP_ECO)/objects do-6_final.sdc do-6_report do-gds
	$(call spare_count,$(TOP_FINAL)/6_final.odb,eco,$(TOP_ECO)/reports/spares_eco.txt)
