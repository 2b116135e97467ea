# -----------------------------------------------------------------------------
# view.mk : lane Liberty views against the routed lane
# -----------------------------------------------------------------------------
PYTHON ?= python3

# -----------------------------------------------------------------------------
# Lane views for hand-off
# -----------------------------------------------------------------------------
# The top's flow reads the views of flow/uic_top/lane_abstract.tcl, as it did
# when the top was laid out. The hand-off's views are measured again from the
# same routed lane and parasitics, with each load in its own reduction of the
# port nets and without a capacitance on the outputs. Each corner is written
# in a session of its own.
LANE_VIEWS_OUT     = build/uic_lane/views
LANE_VIEWS_CORNERS = slow:slow_1p08V_125C fast:fast_1p32V_m40C typ:typ_1p20V_25C
LANE_VIEWS_THREADS = 4
LANE_VIEWS_LIBS    = $(LANE_VIEWS_OUT)/uic_lane_slow.lib $(LANE_VIEWS_OUT)/uic_lane_fast.lib \
                     $(LANE_VIEWS_OUT)/uic_lane_typ.lib
LANE_VIEWS_INPUTS  = $(LANE_VIEW_DB) $(LANE_VIEW_SPEF) $(LANE_VIEW_SDC) $(LANE_VIEW_SDC_PARTS) $(LANE_VIEW_LIBS) \
                     scripts/lane_views.tcl scripts/rc_corner.py

.PHONY: lane-views

lane-views: $(LANE_VIEWS_OUT)/views.done

$(LANE_VIEWS_OUT)/views.sha: .top-always $(LANE_VIEW_DB) $(LANE_VIEW_RC)/slow_1p08V_125C.spef
	@mkdir -p $(LANE_VIEWS_OUT)
	@sha256sum $(LANE_VIEWS_INPUTS) > $(LANE_VIEWS_OUT)/views.inputs
	@sha256sum < $(LANE_VIEWS_OUT)/views.inputs > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LANE_VIEWS_OUT)/views.done: $(LANE_VIEWS_OUT)/views.sha
	rm -f $@ $(LANE_VIEWS_LIBS)
	@printf '%s\n' $(LANE_VIEWS_CORNERS) | xargs -P 3 -I{} sh -c \
	  'corner={}; LANE_DB=$(LANE_VIEW_DB) LANE_SDC=$(LANE_VIEW_SDC) LANE_VIEWS=$(LANE_VIEWS_OUT) \
	     LANE_CORNER=$${corner%%:*} LANE_SPEF=$(LANE_VIEW_RC)/$${corner#*:}.spef \
	     openroad -no_init -no_splash -threads $(LANE_VIEWS_THREADS) -exit scripts/lane_views.tcl \
	     > $(LANE_VIEWS_OUT)/$${corner%%:*}.log 2>&1; \
	   status=$$?; tail -1 $(LANE_VIEWS_OUT)/$${corner%%:*}.log; exit $$status'
	@for lib in $(LANE_VIEWS_LIBS); do test -s $$lib || { echo "lane-views: no $$lib"; exit 1; }; done
	touch $@

# -----------------------------------------------------------------------------
# Check settings
# -----------------------------------------------------------------------------
LANE_VIEW_CHECK_DB       ?= build/uic_lane/eco/results/6_final.odb
LANE_VIEW_CHECK_SDC      ?= constraints/uic_lane_func.sdc
LANE_VIEW_CHECK_SPEF_DIR ?= build/signoff/uic_lane/parasitics
LANE_VIEW_CHECK_VIEWS    ?= $(LANE_VIEWS_OUT)
LANE_VIEW_CHECK_OUT      ?= build/lane-view-check
LANE_VIEW_CHECK_BAD      ?= build/lane-view-check-bad
LANE_VIEW_CHECK_SCALED   ?= build/lane-view-check-transition-bad
LANE_VIEW_CHECK_JOBS     ?= 3
LANE_VIEW_CHECK_CORNERS  ?= slow fast typ

# The top is read from the database that sign-off timed. Its final.v, read
# into the timer, leaves the nets of several lane pins without parasitics,
# since their escaped names do not match the SPEF.
LANE_VIEW_CHECK_TOP_DB       ?= build/signoff/uic_top/layout/final.odb
LANE_VIEW_CHECK_TOP_SDC      ?= constraints/uic_top_func.sdc
LANE_VIEW_CHECK_TOP_SPEF_DIR ?= build/signoff/uic_top/parasitics

# Sign-off's file stem of each corner
LANE_VIEW_STEM_slow = slow_1p08V_125C
LANE_VIEW_STEM_fast = fast_1p32V_m40C
LANE_VIEW_STEM_typ  = typ_1p20V_25C

# -----------------------------------------------------------------------------
# Inputs of each corner
# -----------------------------------------------------------------------------
LANE_VIEW_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LANE_VIEW_SRAM  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

LANE_VIEW_CELLS_slow ?= $(LANE_VIEW_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib
LANE_VIEW_CELLS_fast ?= $(LANE_VIEW_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib
LANE_VIEW_CELLS_typ  ?= $(LANE_VIEW_CELLS)/sg13g2_stdcell_typ_1p20V_25C.lib

LANE_VIEW_LANE_LIBS_slow ?= $(LANE_VIEW_CELLS_slow) $(LANE_VIEW_SRAM)/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
LANE_VIEW_LANE_LIBS_fast ?= $(LANE_VIEW_CELLS_fast) $(LANE_VIEW_SRAM)/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib
LANE_VIEW_LANE_LIBS_typ  ?= $(LANE_VIEW_CELLS_typ) $(LANE_VIEW_SRAM)/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib

# The top's Liberty without the lane, whose view under test is added per run
LANE_VIEW_TOP_LIBS_slow ?= $(filter-out %/uic_lane_slow.lib,$(TOP_LIBS_slow))
LANE_VIEW_TOP_LIBS_fast ?= $(filter-out %/uic_lane_fast.lib,$(TOP_LIBS_fast))
LANE_VIEW_TOP_LIBS_typ  ?= $(LANE_VIEW_CELLS_typ) $(foreach m,$(TOP_SRAMS),$(LANE_VIEW_SRAM)/$(m)_typ_1p20V_25C.lib)

LANE_VIEW_CHECK_LIB_slow ?= $(LANE_VIEW_CHECK_VIEWS)/uic_lane_slow.lib
LANE_VIEW_CHECK_LIB_fast ?= $(LANE_VIEW_CHECK_VIEWS)/uic_lane_fast.lib
LANE_VIEW_CHECK_LIB_typ  ?= $(LANE_VIEW_CHECK_VIEWS)/uic_lane_typ.lib

LANE_VIEW_CHECK_SPEF_slow ?= $(LANE_VIEW_CHECK_SPEF_DIR)/$(LANE_VIEW_STEM_slow).spef
LANE_VIEW_CHECK_SPEF_fast ?= $(LANE_VIEW_CHECK_SPEF_DIR)/$(LANE_VIEW_STEM_fast).spef
LANE_VIEW_CHECK_SPEF_typ  ?= $(LANE_VIEW_CHECK_SPEF_DIR)/$(LANE_VIEW_STEM_typ).spef

LANE_VIEW_CHECK_TOP_SPEF_slow ?= $(LANE_VIEW_CHECK_TOP_SPEF_DIR)/$(LANE_VIEW_STEM_slow).spef
LANE_VIEW_CHECK_TOP_SPEF_fast ?= $(LANE_VIEW_CHECK_TOP_SPEF_DIR)/$(LANE_VIEW_STEM_fast).spef
LANE_VIEW_CHECK_TOP_SPEF_typ  ?= $(LANE_VIEW_CHECK_TOP_SPEF_DIR)/$(LANE_VIEW_STEM_typ).spef

lane_view_inputs = $(foreach c,slow fast typ,--spef $(c)=$(LANE_VIEW_CHECK_SPEF_$(c)) --top-spef $(c)=$(LANE_VIEW_CHECK_TOP_SPEF_$(c)) \
  --lane-libs "$(c)=$(LANE_VIEW_LANE_LIBS_$(c))" --top-libs "$(c)=$(LANE_VIEW_TOP_LIBS_$(c))" --cells $(c)=$(LANE_VIEW_CELLS_$(c)))

lane_view_check = $(PYTHON) scripts/lane_view_check.py --db $(LANE_VIEW_CHECK_DB) --sdc $(LANE_VIEW_CHECK_SDC) \
  --top-db $(LANE_VIEW_CHECK_TOP_DB) --top-sdc $(LANE_VIEW_CHECK_TOP_SDC) $(lane_view_inputs) --jobs $(LANE_VIEW_CHECK_JOBS)

.PHONY: lane-view-check lane-view-check-bad lane-view-check-transition-bad

# -----------------------------------------------------------------------------
# Setup, hold, clock-to-output and output transition of each lane port
# -----------------------------------------------------------------------------
lane-view-check: $(if $(filter $(LANE_VIEWS_OUT),$(LANE_VIEW_CHECK_VIEWS)),lane-views)
	$(lane_view_check) --corners "$(LANE_VIEW_CHECK_CORNERS)" --out $(LANE_VIEW_CHECK_OUT) \
	  $(foreach c,slow fast typ,--view $(c)=$(LANE_VIEW_CHECK_LIB_$(c)))

# -----------------------------------------------------------------------------
# Same check on an earlier release's views and on the fast view at slow
# -----------------------------------------------------------------------------
# make lane-view-check-bad LANE_VIEW_RELEASE=FOLDER, the uic_lane_CORNER.lib
# of release 1.1, whose views came from the nominal SPEF with check arcs
# measured without derates. The check must end with status 1 and name a
# setup or hold value at slow. The fast view given for the slow corner must
# end with status 1 and name a value at slow as well. A run that cannot time
# exits with 2 and does not count as a detected fault.
LANE_VIEW_RELEASE ?=

# A finding at slow that stays over 20 ps at ideal slews, so that the view
# itself is wrong and not only the slew it cannot follow
LANE_VIEW_OFF = $$1 == "slow" && $$3 ~ quantity && $$10 == "ps," && $$14 == "ideal" && ($$11 > 20 || $$11 < -20) \
  { found = 1 } END { exit !found }
LANE_VIEW_SHOWN = ^  Findings|^  (slow|fast|typ) +u_|^lane-view-check

lane-view-check-bad:
	@test -n "$(LANE_VIEW_RELEASE)" || { echo "lane-view-check-bad: FAIL, set LANE_VIEW_RELEASE to the folder of release 1.1's views"; exit 1; }
	rm -rf $(LANE_VIEW_CHECK_BAD)
	@mkdir -p $(LANE_VIEW_CHECK_BAD)
	@$(lane_view_check) --out $(LANE_VIEW_CHECK_BAD)/release \
	   $(foreach c,slow fast typ,--view $(c)=$(LANE_VIEW_RELEASE)/uic_lane_$(c).lib) \
	   > $(LANE_VIEW_CHECK_BAD)/release.log 2>&1; \
	 status=$$?; grep -E '$(LANE_VIEW_SHOWN)' $(LANE_VIEW_CHECK_BAD)/release.log; \
	 if [ $$status -eq 1 ] && awk -v quantity='^(setup|hold)_' '$(LANE_VIEW_OFF)' $(LANE_VIEW_CHECK_BAD)/release.log; then \
	   echo "lane-view-check-bad: release 1.1's views differ at slow in setup or hold (status $$status)"; \
	 else echo "lane-view-check-bad: FAIL, status $$status with release 1.1's views"; exit 1; fi
	@$(lane_view_check) --corners slow --out $(LANE_VIEW_CHECK_BAD)/fast-at-slow --view slow=$(LANE_VIEW_CHECK_LIB_fast) \
	   > $(LANE_VIEW_CHECK_BAD)/fast-at-slow.log 2>&1; \
	 status=$$?; grep -E '$(LANE_VIEW_SHOWN)' $(LANE_VIEW_CHECK_BAD)/fast-at-slow.log; \
	 if [ $$status -eq 1 ] && awk -v quantity='.' '$(LANE_VIEW_OFF)' $(LANE_VIEW_CHECK_BAD)/fast-at-slow.log; then \
	   echo "lane-view-check-bad: PASS, both wrong views were found (status $$status)"; \
	 else echo "lane-view-check-bad: FAIL, status $$status with the fast view at slow"; exit 1; fi

# -----------------------------------------------------------------------------
# Same check on a slow view with one output transition scaled
# -----------------------------------------------------------------------------
# The rise transition table of one output is made 1.5 times as slow in a copy
# of the slow view. The check must end with status 1 and list that pin with
# a transition finding. A run that cannot time exits with 2 and fails here.
LANE_VIEW_SCALE_PIN    = cln_data[5]
LANE_VIEW_SCALE_TABLE  = rise_transition
LANE_VIEW_SCALE_FACTOR = 1.5
LANE_VIEW_SCALED_LIB   = $(LANE_VIEW_CHECK_SCALED)/uic_lane_slow.lib

LANE_VIEW_SCALED_FOUND = $$1 == "slow" && $$3 ~ /^transition_/ && $$4 == pin && $$10 == "ps," { found = 1 } \
  END { exit !found }

lane-view-check-transition-bad:
	rm -rf $(LANE_VIEW_CHECK_SCALED)
	@mkdir -p $(LANE_VIEW_CHECK_SCALED)
	$(PYTHON) scripts/lib_scale.py $(LANE_VIEW_CHECK_LIB_slow) $(LANE_VIEW_SCALED_LIB) --pin '$(LANE_VIEW_SCALE_PIN)' \
	  --table $(LANE_VIEW_SCALE_TABLE) --factor $(LANE_VIEW_SCALE_FACTOR)
	@$(lane_view_check) --corners slow --out $(LANE_VIEW_CHECK_SCALED)/check --view slow=$(LANE_VIEW_SCALED_LIB) \
	   > $(LANE_VIEW_CHECK_SCALED)/check.log 2>&1; \
	 status=$$?; grep -E '$(LANE_VIEW_SHOWN)' $(LANE_VIEW_CHECK_SCALED)/check.log; \
	 if [ $$status -eq 1 ] && awk -v pin='$(LANE_VIEW_SCALE_PIN)' '$(LANE_VIEW_SCALED_FOUND)' $(LANE_VIEW_CHECK_SCALED)/check.log; then \
	   echo "lane-view-check-transition-bad: PASS, the scaled transition of $(LANE_VIEW_SCALE_PIN) was found (status $$status)"; \
	 else echo "lane-view-check-transition-bad: FAIL, status $$status with $(LANE_VIEW_SCALE_PIN) scaled"; exit 1; fi
