# -----------------------------------------------------------------------------
# lane.mk : lane partition targets, synthesis to placement
# -----------------------------------------------------------------------------
LANE_BUILD   := build/uic_lane
LANE_RESULTS := $(LANE_BUILD)/results
LANE_PLAN    := $(LANE_BUILD)/floorplan
LANE_STAMPS  := $(LANE_BUILD)/stamps
LANE_CONFIG  := flow/uic_lane/config.mk

# One thread count per stage, so that runs repeat exactly. Placement keeps
# four threads, the count that CI uses; the tree and routing take eight.
LANE_CORES       = 4
LANE_ROUTE_CORES = 8
LANE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(LANE_CONFIG) NUM_CORES=$(LANE_CORES) FLOW_VARIANT=base \
            WORK_HOME=$(LANE_BUILD) RESULTS_DIR=$(LANE_RESULTS) \
            LOG_DIR=$(LANE_BUILD)/logs REPORTS_DIR=$(LANE_BUILD)/reports \
            OBJECTS_DIR=$(LANE_BUILD)/objects LANE_FLOORPLAN=$(LANE_PLAN)
LANE_ROUTE_ORFS = $(LANE_ORFS) NUM_CORES=$(LANE_ROUTE_CORES)

LANE_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/uic_lane.json"))["files"]))')
LANE_SDC     := constraints/uic_lane_flow.sdc constraints/uic_lane_common.tcl
LANE_LEFS    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef

# The supply slots sit under the top's taps, which the chip grid fixes at ten
# tap pitches of 317.64 um, so the lane is drawn for the top's die width. Lane
# x leaves the 40 um west channel east of the top's 9.6 um core margin.
# Scan, the tree and repair add about the same area to the lane whatever its
# arithmetic, since its registers are the same: 64,988 um2 from synthesis to
# the routed run L6f, and 42,256 um2 to placement. On the 266,392 um2 of the
# Booth and Brent-Kung synthesis that is 24.4% and 15.9%. The outline is the
# width nearest 52% that clears the top's trunks.
LANE_FLOORPLAN_ARGS ?= --die-width 3176.4 --growth 0.244 --growth-placed 0.159 --lane-x 49.6

LANE_SYNTH_INPUTS     = $(LANE_SOURCES) flow/uic_lane/synth.mk flow/synth_booth.tcl $(LANE_SDC)
LANE_FLOORPLAN_INPUTS = $(addprefix $(LANE_RESULTS)/,1_synth.odb 1_synth.sdc) $(LANE_CONFIG) flow/lane_floorplan.py \
                        $(addprefix flow/uic_lane/,pins.tcl tracks.tcl fastroute.tcl scan_replace.tcl \
                        macro_place.tcl tapcell.tcl pdn.tcl supply_check.tcl layer_rc.tcl) scripts/cut_resistance.tcl
LANE_PLACE_INPUTS     = $(addprefix $(LANE_RESULTS)/,2_floorplan.odb 2_floorplan.sdc) $(LANE_CONFIG) \
                        $(addprefix flow/uic_lane/,global_place.tcl scan_stitch.tcl constraint_check.tcl place_repair.tcl) \
                        flow/spare_cells.tcl
LANE_CTS_INPUTS       = $(addprefix $(LANE_RESULTS)/,3_place.odb 3_place.sdc) $(LANE_CONFIG) $(LANE_SDC) \
                        flow/uic_lane/cts.tcl
LANE_GRT_INPUTS       = $(addprefix $(LANE_RESULTS)/,4_cts.odb 4_cts.sdc) $(LANE_CONFIG) \
                        flow/uic_lane/fastroute.tcl
LANE_ROUTE_INPUTS     = $(addprefix $(LANE_RESULTS)/,5_1_grt.odb 5_1_grt.sdc) $(LANE_CONFIG)
LANE_FINAL_INPUTS     = $(addprefix $(LANE_RESULTS)/,5_route.odb 5_route.sdc) $(LANE_CONFIG)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final
.PHONY: lane-check lane-modes check-floorplan check-floorplan-bad floorplan-trunk-bad
.PHONY: FORCE

lane-synth:     $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place:     $(LANE_RESULTS)/3_place.odb
lane-cts:       $(LANE_RESULTS)/4_cts.odb
lane-grt:       $(LANE_RESULTS)/5_1_grt.odb
lane-route:     $(LANE_RESULTS)/5_route.odb
lane-final:     $(LANE_RESULTS)/6_final.gds

# Files that a stage writes beside its database
$(LANE_RESULTS)/1_synth.sdc $(LANE_RESULTS)/1_2_yosys.v: $(LANE_RESULTS)/1_synth.odb ;
$(LANE_RESULTS)/2_floorplan.sdc: $(LANE_RESULTS)/2_floorplan.odb ;
$(LANE_RESULTS)/3_place.sdc: $(LANE_RESULTS)/3_place.odb ;
$(LANE_RESULTS)/4_cts.sdc: $(LANE_RESULTS)/4_cts.odb ;
$(LANE_RESULTS)/5_1_grt.sdc: $(LANE_RESULTS)/5_1_grt.odb ;
$(LANE_RESULTS)/5_route.sdc: $(LANE_RESULTS)/5_route.odb ;
$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.sdc $(LANE_RESULTS)/6_final.spef: $(LANE_RESULTS)/6_final.gds ;

# -----------------------------------------------------------------------------
# Input stamps
# -----------------------------------------------------------------------------
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone.
define lane_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(LANE_STAMPS)/synth.sha:     $(LANE_SYNTH_INPUTS) FORCE
	$(call lane_stamp)
$(LANE_STAMPS)/floorplan.sha: $(LANE_FLOORPLAN_INPUTS) FORCE
	$(call lane_stamp,$(LANE_FLOORPLAN_ARGS))
$(LANE_STAMPS)/place.sha:     $(LANE_PLACE_INPUTS) FORCE
	$(call lane_stamp)
$(LANE_STAMPS)/cts.sha:       $(LANE_CTS_INPUTS) FORCE
	$(call lane_stamp,$(LANE_ROUTE_CORES))
$(LANE_STAMPS)/grt.sha:       $(LANE_GRT_INPUTS) FORCE
	$(call lane_stamp,$(LANE_ROUTE_CORES))
$(LANE_STAMPS)/route.sha:     $(LANE_ROUTE_INPUTS) FORCE
	$(call lane_stamp,$(LANE_ROUTE_CORES))
$(LANE_STAMPS)/final.sha:     $(LANE_FINAL_INPUTS) FORCE
	$(call lane_stamp,$(LANE_ROUTE_CORES))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(LANE_RESULTS)/1_synth.odb: $(LANE_STAMPS)/synth.sha
	rm -rf $(LANE_RESULTS)/1_* $(LANE_PLAN)
	$(LANE_ORFS) LANE_SOURCES="$(LANE_SOURCES)" synth

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_STAMPS)/floorplan.sha
	rm -f $(LANE_RESULTS)/2_*
	python3 flow/lane_floorplan.py $(LANE_RESULTS)/1_2_yosys.v --out $(LANE_PLAN) --lef $(LANE_LEFS) \
	  $(LANE_FLOORPLAN_ARGS)
	$(LANE_ORFS) LANE_SOURCES="$(LANE_SOURCES)" do-floorplan

$(LANE_RESULTS)/3_place.odb: $(LANE_STAMPS)/place.sha
	rm -f $(LANE_RESULTS)/3_*
	$(LANE_ORFS) LANE_SOURCES="$(LANE_SOURCES)" do-place
	$(call spare_count,$@,place,$(LANE_BUILD)/reports/spares_place.txt)

$(LANE_RESULTS)/4_cts.odb: $(LANE_STAMPS)/cts.sha
	rm -f $(LANE_RESULTS)/4_*
	$(LANE_ROUTE_ORFS) LANE_SOURCES="$(LANE_SOURCES)" do-cts
	$(call spare_count,$@,cts,$(LANE_BUILD)/reports/spares_cts.txt)

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_STAMPS)/grt.sha
	rm -f $(LANE_RESULTS)/5_*
	$(LANE_ROUTE_ORFS) LANE_SOURCES="$(LANE_SOURCES)" do-grt
	$(call spare_count,$@,grt,$(LANE_BUILD)/reports/spares_grt.txt)

$(LANE_RESULTS)/5_route.odb: $(LANE_STAMPS)/route.sha
	rm -f $(LANE_RESULTS)/5_2_* $(LANE_RESULTS)/5_3_* $(LANE_RESULTS)/5_route.*
	$(LANE_ROUTE_ORFS) LANE_SOURCES="$(LANE_SOURCES)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call spare_count,$@,route,$(LANE_BUILD)/reports/spares_route.txt)

$(LANE_RESULTS)/6_final.gds: $(LANE_STAMPS)/final.sha
	rm -f $(LANE_RESULTS)/6_*
	$(LANE_ROUTE_ORFS) LANE_SOURCES="$(LANE_SOURCES)" do-finish do-gds
	$(call spare_count,$(LANE_RESULTS)/6_final.odb,final,$(LANE_BUILD)/reports/spares_final.txt)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
LANE_SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
LANE_FAST_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib

lane-modes: $(LANE_RESULTS)/3_place.odb
	@for corner in slow fast; do \
	  for mode in func shift capture mbist; do \
	    REPORT_ODB=$< REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_SDC=constraints/uic_lane_$$mode.sdc \
	    REPORT_LIBS_SLOW="$(LANE_SLOW_LIBS)" REPORT_LIBS_FAST="$(LANE_FAST_LIBS)" \
	    openroad -no_init -no_splash -threads 4 -exit flow/report_modes.tcl | grep '^mode ' || exit 1; \
	  done; \
	done | tee $(LANE_BUILD)/reports/modes.txt

lane-check: $(LANE_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py $< --plan $(LANE_PLAN)/floorplan.json --config $(LANE_CONFIG)

check-floorplan-bad:
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def \
	    --plan tests/cases/floorplan_bad.json --config $(LANE_CONFIG) --segments 2

# Widths inside the utilization band that both generators must refuse. At 2%
# growth a lane of 2,015.2 um cuts the trunk at x = 2,064.66 um. At 33.7%
# a lane of 2,305.92 um leaves the trunk at x = 2,382.3 um inside the 40 um
# channel east of the lanes, on that channel's own straps. Each run must
# fail on the trunk and not for another reason.
TRUNK_BAD = build/floorplan-trunk-bad

floorplan-trunk-bad: $(LANE_RESULTS)/1_2_yosys.v build/uic_top/results/1_synth.v
	@mkdir -p $(TRUNK_BAD)
	@set -o pipefail; for case in "0.02 2015.2" "0.337 2305.92"; do \
	  set -- $$case; \
	  if python3 flow/lane_floorplan.py $(LANE_RESULTS)/1_2_yosys.v --out $(TRUNK_BAD)/lane --lef $(LANE_LEFS) \
	       --die-width 3176.4 --growth $$1 --lane-x 49.6 --lane-width $$2 > $(TRUNK_BAD)/lane_$$2.log 2>&1; then \
	    echo "floorplan-trunk-bad: FAIL, the lane generator took a lane of $$2 um"; exit 1; fi; \
	  grep -q "^trunk at x = .* meets a lane $$2 um wide" $(TRUNK_BAD)/lane_$$2.log \
	    || { cat $(TRUNK_BAD)/lane_$$2.log; echo "floorplan-trunk-bad: FAIL, the lane generator stopped for another reason"; exit 1; }; \
	  grep "^trunk at" $(TRUNK_BAD)/lane_$$2.log; \
	done
	@for plan in lane_plan_trunk lane_plan_channel; do \
	  if python3 flow/top_floorplan.py build/uic_top/results/1_synth.v --lane-plan tests/cases/$$plan.json \
	       --out $(TRUNK_BAD)/top > $(TRUNK_BAD)/$$plan.log 2>&1; then \
	    echo "floorplan-trunk-bad: FAIL, the top generator took $$plan.json"; exit 1; fi; \
	  grep -q "^trunk at x = .* meets a lane" $(TRUNK_BAD)/$$plan.log \
	    || { cat $(TRUNK_BAD)/$$plan.log; echo "floorplan-trunk-bad: FAIL, the top generator stopped for another reason"; exit 1; }; \
	  grep "^trunk at" $(TRUNK_BAD)/$$plan.log; \
	done
	@echo "floorplan-trunk-bad: PASS, both generators refuse both widths"

check-floorplan: lane-check check-floorplan-bad floorplan-trunk-bad

# Synthesis stops when Booth maps another count of multipliers than planned
.PHONY: booth-count-bad
booth-count-bad:
	rm -rf $(LANE_BUILD)/booth-bad
	! $(LANE_ORFS) WORK_HOME=$(LANE_BUILD)/booth-bad RESULTS_DIR=$(LANE_BUILD)/booth-bad/results \
	    LOG_DIR=$(LANE_BUILD)/booth-bad/logs REPORTS_DIR=$(LANE_BUILD)/booth-bad/reports \
	    OBJECTS_DIR=$(LANE_BUILD)/booth-bad/objects LANE_SOURCES="$(LANE_SOURCES)" SYNTH_BOOTH_COUNT=17 \
	    do-yosys-canonicalize
	grep -h 'booth:' $(LANE_BUILD)/booth-bad/logs/1_1_yosys_canonicalize.log

# -----------------------------------------------------------------------------
# ECO on the routed lane
# -----------------------------------------------------------------------------
# The lane's final views are those of the ECO: hold into the SRAM, slew and
# load misses and bare input ports, repaired on the routed database with the
# parasitics that sign-off extracts, maximum RC at slow and minimum at fast. The cells are the platform's dont-use list. One round
# of diodes left three nets of the SRAM's input buffers over the antenna
# ratio (run L7c), so the ECO may take three.
LANE_ECO        := $(LANE_BUILD)/eco
LANE_FINAL      := $(LANE_ECO)/results
LANE_ECO_INPUTS  = $(addprefix $(LANE_RESULTS)/,6_final.odb 6_final.sdc) $(LANE_CONFIG) \
                   flow/eco.tcl flow/uic_lane/fastroute.tcl flow/uic_lane/layer_rc.tcl $(PARASITICS_TOOLS)
LANE_DONT_USE    = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
LANE_FILL        = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
LANE_ECO_MARGINS = ECO_HOLD_MARGIN=0.1 ECO_ANTENNA_ROUNDS=3

.PHONY: lane-eco
lane-eco: $(LANE_FINAL)/6_final.gds

$(LANE_FINAL)/6_final.odb $(LANE_FINAL)/6_final.v $(LANE_FINAL)/6_final.sdc $(LANE_FINAL)/6_final.spef: \
  $(LANE_FINAL)/6_final.gds ;

$(LANE_STAMPS)/eco.sha: $(LANE_ECO_INPUTS) FORCE
	$(call lane_stamp,$(LANE_ROUTE_CORES) $(LANE_ECO_MARGINS))

$(LANE_FINAL)/6_final.gds: $(LANE_STAMPS)/eco.sha
	rm -rf $(LANE_ECO)
	mkdir -p $(LANE_FINAL) $(LANE_ECO)/reports $(LANE_ECO)/logs
	$(call extract_corners,$(LANE_RESULTS)/6_final.odb,$(LANE_ECO)/parasitics)
	set -o pipefail; \
	ECO_DB=$(LANE_RESULTS)/6_final.odb ECO_SDC=$(LANE_RESULTS)/6_final.sdc \
	ECO_SPEF_SLOW=$(LANE_ECO)/parasitics/slow_1p08V_125C.spef ECO_SPEF_FAST=$(LANE_ECO)/parasitics/fast_1p32V_m40C.spef \
	ECO_LAYER_RC=flow/uic_lane/layer_rc.tcl \
	ECO_RESULTS=$(LANE_FINAL) ECO_REPORTS=$(LANE_ECO)/reports \
	ECO_LIBS_SLOW="$(LANE_SLOW_LIBS)" ECO_LIBS_FAST="$(LANE_FAST_LIBS)" \
	ECO_FASTROUTE=flow/uic_lane/fastroute.tcl ECO_MIN_LAYER=Metal2 ECO_MAX_LAYER=TopMetal1 \
	ECO_PORT_BUFFER=sg13g2_buf_2 $(LANE_ECO_MARGINS) LANE_FLOORPLAN_TCL=$(LANE_PLAN)/floorplan.tcl \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 DONT_USE_CELLS="$(LANE_DONT_USE)" FILL_CELLS="$(LANE_FILL)" \
	  openroad -no_init -no_splash -threads $(LANE_ROUTE_CORES) -exit flow/eco.tcl 2>&1 | tee $(LANE_ECO)/logs/eco.log
	$(LANE_ROUTE_ORFS) LANE_SOURCES="$(LANE_SOURCES)" RESULTS_DIR=$(LANE_FINAL) LOG_DIR=$(LANE_ECO)/logs \
	  REPORTS_DIR=$(LANE_ECO)/reports OBJECTS_DIR=$(LANE_ECO)/objects do-6_final.sdc do-6_report do-gds
	$(call spare_count,$(LANE_FINAL)/6_final.odb,eco,$(LANE_ECO)/reports/spares_eco.txt)
