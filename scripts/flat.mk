# -----------------------------------------------------------------------------
# flat.mk : flat timing of the top with its lanes linked in
# -----------------------------------------------------------------------------
FLAT_BUILD ?= build/flat
FLAT_BAD   ?= build/flat-bad
FLAT_DEV   ?= $(FLAT_BUILD)/dev

FLAT_MODES   ?= func shift capture mbist
FLAT_CORNERS ?= slow fast
FLAT_PATHS   ?= 1
FLAT_JOBS    ?= 2
FLAT_TIMEOUT ?= 3600

# Hold target of release 1.1.1, in ns. Setup slack must not be negative.
FLAT_HOLD_TARGET ?= 0.05

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
# FLAT_STAGE=placed times copies of the placed databases, with ideal clocks
# and no parasitics, before the final layouts exist. Only that stage or
# FLAT_NO_SPEF=1 lets a run go without SPEF.
FLAT_STAGE ?= final

ifeq ($(FLAT_STAGE),placed)
FLAT_TOP_DB       ?= $(FLAT_DEV)/uic_top.3_place.odb
FLAT_LANE_DB      ?= $(FLAT_DEV)/uic_lane.3_place.odb
FLAT_TOP_NETLIST  ?= $(FLAT_DEV)/uic_top.v
FLAT_LANE_NETLIST ?= $(FLAT_DEV)/uic_lane.v
FLAT_COPY         ?= 1
FLAT_NO_SPEF      ?= 1
FLAT_IDEAL_CLOCKS ?= 1
endif

# Each level's netlist and corner extractions from its sign-off run in
# build/signoff/RUN. The export there renames the escaped slashes (\/) of
# names under kept modules, so the netlist and SPEF names agree.
FLAT_SIGNOFF_TOP  ?= uic_top
FLAT_SIGNOFF_LANE ?= uic_lane

FLAT_TOP_NETLIST  ?= build/signoff/$(FLAT_SIGNOFF_TOP)/layout/final.v
FLAT_LANE_NETLIST ?= build/signoff/$(FLAT_SIGNOFF_LANE)/layout/final.v
FLAT_NO_SPEF      ?= 0
FLAT_IDEAL_CLOCKS ?= 0

FLAT_TOP_SPEF_slow  ?= build/signoff/$(FLAT_SIGNOFF_TOP)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast  ?= build/signoff/$(FLAT_SIGNOFF_TOP)/parasitics/fast_1p32V_m40C.spef
FLAT_LANE_SPEF_slow ?= build/signoff/$(FLAT_SIGNOFF_LANE)/parasitics/slow_1p08V_125C.spef
FLAT_LANE_SPEF_fast ?= build/signoff/$(FLAT_SIGNOFF_LANE)/parasitics/fast_1p32V_m40C.spef

# -----------------------------------------------------------------------------
# Constraints and Liberty
# -----------------------------------------------------------------------------
FLAT_SDC ?= constraints/uic_top_%.sdc

FLAT_CELL_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SRAM_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_SRAMS     ?= RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                  RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
FLAT_LIBS_slow ?= $(FLAT_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach m,$(FLAT_SRAMS),$(FLAT_SRAM_LIBS)/$(m)_slow_1p08V_125C.lib)
FLAT_LIBS_fast ?= $(FLAT_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach m,$(FLAT_SRAMS),$(FLAT_SRAM_LIBS)/$(m)_fast_1p32V_m55C.lib)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
flat_run = scripts/flat_timing.py \
  --top-netlist $(FLAT_TOP_NETLIST) --lane-netlist $(FLAT_LANE_NETLIST) \
  $(foreach m,$(1),--sdc $(m)=$(subst %,$(m),$(3))) \
  $(foreach c,$(2),--liberty "$(c)=$(FLAT_LIBS_$(c))") \
  $(if $(filter 1,$(FLAT_NO_SPEF)),--no-spef, \
    $(foreach c,$(2),--top-spef $(c)=$(FLAT_TOP_SPEF_$(c)) --lane-spef $(c)=$(FLAT_LANE_SPEF_$(c)))) \
  $(if $(filter 1,$(FLAT_IDEAL_CLOCKS)),--ideal-clocks) --hold-target $(FLAT_HOLD_TARGET) \
  --modes "$(1)" --corners "$(2)" --paths $(FLAT_PATHS) --jobs $(FLAT_JOBS) --timeout $(FLAT_TIMEOUT) \
  --out $(4)

.PHONY: flat-timing flat-timing-bad flat-timing-corner-bad flat-netlists

flat-timing: flat-netlists
	$(call flat_run,$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_SDC),$(FLAT_BUILD)/$(FLAT_STAGE))

# A new run may rewrite the placed databases, so they are copied first. Only
# netlists in FLAT_DEV are written, any other is read as it is, and so are
# the sign-off's netlists of the final stage.
flat-netlists:
ifeq ($(FLAT_STAGE),placed)
	@mkdir -p $(FLAT_DEV)
ifeq ($(FLAT_COPY),1)
	cp build/uic_lane/results/3_place.odb $(FLAT_LANE_DB)
	cp build/uic_top/results/3_place.odb $(FLAT_TOP_DB)
endif
	$(if $(filter $(FLAT_DEV)/%,$(FLAT_LANE_NETLIST)),scripts/flat_timing.py --netlist $(FLAT_LANE_DB) $(FLAT_LANE_NETLIST))
	$(if $(filter $(FLAT_DEV)/%,$(FLAT_TOP_NETLIST)),scripts/flat_timing.py --netlist $(FLAT_TOP_DB) $(FLAT_TOP_NETLIST))
endif

# -----------------------------------------------------------------------------
# Same run with the core clock tightened to 5 ns in the functional SDC
# -----------------------------------------------------------------------------
# Passes only on exit status 1 with negative setup slack on a path across a
# lane boundary in func at the slow corner. A missing input or a session
# that does not finish gives status 2 and fails here.
FLAT_BAD_PERIOD ?= 5.0

flat-timing-bad: flat-netlists
	rm -rf $(FLAT_BAD)
	@mkdir -p $(FLAT_BAD)
	sed '/-name core_clk/s/-period 9.765625/-period $(FLAT_BAD_PERIOD)/' constraints/uic_top_func.sdc \
	  > $(FLAT_BAD)/uic_top_func.sdc
	! cmp -s constraints/uic_top_func.sdc $(FLAT_BAD)/uic_top_func.sdc
	$(call flat_run,func,slow,$(FLAT_BAD)/uic_top_%.sdc,$(FLAT_BAD)/$(FLAT_STAGE)); \
	 status=$$?; \
	 if [ $$status -ne 1 ]; then echo "flat-timing-bad: FAIL, status $$status on the tightened clock"; exit 1; fi
	@if grep -Eq '^func/slow +FAIL .*crossing setup -[0-9]' $(FLAT_BAD)/$(FLAT_STAGE)/summary.txt; then \
	   echo "flat-timing-bad: PASS, negative setup slack across a lane boundary was reported"; \
	 else echo "flat-timing-bad: FAIL, no negative crossing setup slack in the summary"; exit 1; fi

# -----------------------------------------------------------------------------
# Same run at the fast corner with the flow's nominal SPEF of both levels
# -----------------------------------------------------------------------------
# Passes only on exit status 2 with both files refused by their RC corner
# before any session starts. Status 0 or 1 means they were timed.
FLAT_CORNER_BAD   ?= build/flat-corner-bad
FLAT_NOMINAL_TOP  ?= build/uic_top/eco/results/6_final.spef
FLAT_NOMINAL_LANE ?= build/uic_lane/eco/results/6_final.spef

flat-timing-corner-bad: FLAT_TOP_SPEF_fast = $(FLAT_NOMINAL_TOP)
flat-timing-corner-bad: FLAT_LANE_SPEF_fast = $(FLAT_NOMINAL_LANE)
flat-timing-corner-bad: flat-netlists
	rm -rf $(FLAT_CORNER_BAD)
	@mkdir -p $(FLAT_CORNER_BAD)
	$(call flat_run,func,fast,$(FLAT_SDC),$(FLAT_CORNER_BAD)/$(FLAT_STAGE)) 2>&1 | tee $(FLAT_CORNER_BAD)/run.log; \
	 status=$${PIPESTATUS[0]}; \
	 if [ $$status -ne 2 ]; then echo "flat-timing-corner-bad: FAIL, status $$status with nominal SPEF at fast"; exit 1; fi
	@for spef in $(FLAT_NOMINAL_TOP) $(FLAT_NOMINAL_LANE); do \
	   if ! grep -F "flat-timing: ERROR, $$spef: nominal RC" $(FLAT_CORNER_BAD)/run.log | grep -Fq "the fast corner reads min RC"; then \
	     echo "flat-timing-corner-bad: FAIL, $$spef was not refused as nominal RC at fast"; exit 1; \
	   fi; \
	 done
	@echo "flat-timing-corner-bad: PASS, the flow's nominal SPEF was refused at the fast corner"
