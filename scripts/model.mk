# -----------------------------------------------------------------------------
# model.mk : Liberty timing models of uic_top and their port check
# -----------------------------------------------------------------------------
MODEL_OUT     ?= build/model
MODEL_INPUTS  ?= $(HANDOFF_OUT)
MODEL_DB      ?= build/uic_top/eco/results/6_final.odb
MODEL_SDC_DIR ?= $(MODEL_INPUTS)
MODEL_JOBS    ?= 3
MODEL_THREADS ?= 1

MODEL_SETS   = func_slow func_typ func_fast shift_slow shift_fast capture_slow capture_fast
MODEL_EXEMPT = clk ring_clk tck rst_n ring_rst_n trst_n

MODEL_CELLS     = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
# The lanes are timed with the hand-off's lane views (make lane-views)
MODEL_LIBS_slow = $(filter-out %/uic_lane_slow.lib,$(TOP_LIBS_slow)) $(LANE_VIEWS_OUT)/uic_lane_slow.lib
MODEL_LIBS_fast = $(filter-out %/uic_lane_fast.lib,$(TOP_LIBS_fast)) $(LANE_VIEWS_OUT)/uic_lane_fast.lib
MODEL_LIBS_typ  = $(MODEL_CELLS)/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach m,$(TOP_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib) \
                  $(LANE_VIEWS_OUT)/uic_lane_typ.lib
MODEL_DRIVER_slow = $(MODEL_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib
MODEL_DRIVER_fast = $(MODEL_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib
MODEL_DRIVER_typ  = $(MODEL_CELLS)/sg13g2_stdcell_typ_1p20V_25C.lib

# Parasitics of each corner, the top's sign-off extraction by default. The
# hand-off's copies can be named instead. Each file's header must hold the
# corner's RC (slow max, fast min, typ nominal), or the model is refused.
MODEL_PARASITICS ?= build/signoff/uic_top/parasitics
MODEL_SPEF_slow  ?= $(MODEL_PARASITICS)/slow_1p08V_125C.spef
MODEL_SPEF_fast  ?= $(MODEL_PARASITICS)/fast_1p32V_m40C.spef
MODEL_SPEF_typ   ?= $(MODEL_PARASITICS)/typ_1p20V_25C.spef

.PHONY: top-model top-models model-check model-check-bad

# -----------------------------------------------------------------------------
# One model
# -----------------------------------------------------------------------------
# make top-model MODEL_MODE=func MODEL_CORNER=slow, with MODEL_DB, MODEL_SPEF,
# MODEL_SDC and MODEL_LIB to read and write other files
MODEL_MODE   ?= func
MODEL_CORNER ?= slow
MODEL_SPEF   ?= $(MODEL_SPEF_$(MODEL_CORNER))
MODEL_SDC    ?= $(MODEL_SDC_DIR)/uic_top_$(MODEL_MODE).sdc
MODEL_LIB    ?= $(MODEL_OUT)/uic_top_$(MODEL_MODE)_$(MODEL_CORNER).lib

# The first session measures the block, the second its model's pins
MODEL_ENV = MODEL_MODE=$(MODEL_MODE) MODEL_CORNER=$(MODEL_CORNER) MODEL_LIB=$(MODEL_LIB) MODEL_SDC=$(MODEL_SDC) \
  MODEL_DB=$(MODEL_DB) MODEL_SPEF=$(MODEL_SPEF) MODEL_LIBS="$(MODEL_LIBS_$(MODEL_CORNER))" MODEL_EXEMPT="$(MODEL_EXEMPT)"

# The SPEF's RC corner, read from its header, goes into the library's
# comment, where model-check reads it back
top-model:
	@mkdir -p $(dir $(MODEL_LIB))
	rm -f $(MODEL_LIB)
	set -o pipefail; { rc="$$($(PYTHON) scripts/model_check.py --rc-comment $(MODEL_SPEF) $(MODEL_CORNER))" \
	  && $(MODEL_ENV) MODEL_RC="$$rc" openroad -no_init -no_splash -threads $(MODEL_THREADS) -exit scripts/model.tcl \
	  && $(MODEL_ENV) MODEL_RC="$$rc" sta -no_init -no_splash -threads $(MODEL_THREADS) -exit scripts/model_lib.tcl; } \
	  2>&1 | tee $(basename $(MODEL_LIB)).log

# -----------------------------------------------------------------------------
# Every model, each in a session of its own
# -----------------------------------------------------------------------------
# With several corners loaded, the fast view takes the slow clock-to-output,
# so each set is written alone and MODEL_JOBS of them run side by side.
top-models:
	@mkdir -p $(MODEL_OUT)
	@printf '%s\n' $(MODEL_SETS) | xargs -P $(MODEL_JOBS) -I{} sh -c \
	  'set -- $$(echo {} | tr _ " "); \
	   started=$$(date +%s); \
	   $(MAKE) --no-print-directory top-model MODEL_MODE=$$1 MODEL_CORNER=$$2 MODEL_LIB=$(MODEL_OUT)/uic_top_{}.lib \
	     MODEL_SDC=$(MODEL_SDC_DIR)/uic_top_$$1.sdc > $(MODEL_OUT)/uic_top_{}.make.log 2>&1; \
	   status=$$?; echo "top-models: uic_top_{}.lib status $$status, $$(( $$(date +%s) - started )) s"; exit $$status'
	@ls -l $(MODEL_SETS:%=$(MODEL_OUT)/uic_top_%.lib)

# -----------------------------------------------------------------------------
# Port slack through the models against the netlist
# -----------------------------------------------------------------------------
# The models checked are the hand-off's own. Each corner is timed with its
# own SPEF, and a model recorded with another RC corner is refused.
MODEL_CHECKED    ?= $(HANDOFF_OUT)
MODEL_CHECK      ?= build/model-check
MODEL_CHECK_BAD  ?= build/model-check-bad
MODEL_CHECK_JOBS ?= 2

model_check = $(PYTHON) scripts/model_check.py --db $(MODEL_DB) --sdc-dir $(MODEL_SDC_DIR) --models $(MODEL_CHECKED) \
  --spef slow=$(MODEL_SPEF_slow) --spef fast=$(MODEL_SPEF_fast) \
  --liberty "slow=$(MODEL_LIBS_slow)" --liberty "fast=$(MODEL_LIBS_fast)" \
  --cells slow=$(MODEL_DRIVER_slow) --cells fast=$(MODEL_DRIVER_fast) --jobs $(MODEL_CHECK_JOBS)

# The typical corner has a func model alone
model-check:
	$(model_check) --out $(MODEL_CHECK) --latency $(MODEL_CHECK)/uic_top_latency.txt
	$(model_check) --modes func --corners typ --spef typ=$(MODEL_SPEF_typ) --liberty "typ=$(MODEL_LIBS_typ)" \
	  --cells typ=$(MODEL_DRIVER_typ) --out $(MODEL_CHECK)/typ --latency $(MODEL_CHECK)/uic_top_latency_typ.txt

# -----------------------------------------------------------------------------
# Same check on wrong models
# -----------------------------------------------------------------------------
# Passes only when each run ends for the intended reason. The fast models at
# slow must differ from the netlist in every mode (status 1). Their copies
# record max RC, because the check refuses them as written before timing
# anything. The slow func model without any timing group of fb_data and
# fb_valid must lack exactly those arcs (status 1). The fast func model
# itself at slow must be refused for its RC corner (status 2 and the
# refusal). Any other run that cannot time, status 2, is no detected fault.
MODEL_BAD_MODES = func shift capture
MODEL_FB_PORTS  = fb_data*,fb_valid

model-check-bad:
	rm -rf $(MODEL_CHECK_BAD)
	@mkdir -p $(MODEL_CHECK_BAD)
	@for mode in $(MODEL_BAD_MODES); do \
	   $(PYTHON) scripts/model_check.py --relabel $(MODEL_CHECKED)/uic_top_$${mode}_fast.lib \
	     $(MODEL_CHECK_BAD)/uic_top_$${mode}_fast_as_slow.lib $(MODEL_SPEF_slow) || exit 1; \
	 done
	@$(model_check) --corners slow --out $(MODEL_CHECK_BAD)/fast-at-slow \
	   $(foreach m,$(MODEL_BAD_MODES),--model $(m)_slow=$(MODEL_CHECK_BAD)/uic_top_$(m)_fast_as_slow.lib) \
	   > $(MODEL_CHECK_BAD)/fast-at-slow.log 2>&1; \
	 status=$$?; sed -n '/^Findings/,/^$$/p' $(MODEL_CHECK_BAD)/fast-at-slow.log; tail -1 $(MODEL_CHECK_BAD)/fast-at-slow.log; \
	 found=0; for mode in $(MODEL_BAD_MODES); do \
	   grep -Eq "^ *$$mode/slow +[^ ]+ +(in|out) +[a-z -]+ [-+][0-9]+ ps, (the model is optimistic|more pessimistic)" \
	     $(MODEL_CHECK_BAD)/fast-at-slow.log && found=$$((found + 1)); \
	 done; \
	 if [ $$status -eq 1 ] && [ $$found -eq $(words $(MODEL_BAD_MODES)) ]; then \
	   echo "model-check-bad: the fast models differ at slow in every mode"; \
	 else echo "model-check-bad: FAIL, status $$status with the fast models at slow, $$found modes differ"; exit 1; fi
	$(PYTHON) scripts/model_check.py --strip $(MODEL_CHECKED)/uic_top_func_slow.lib \
	  $(MODEL_CHECK_BAD)/uic_top_func_slow.lib '$(MODEL_FB_PORTS)'
	@$(model_check) --modes func --corners slow --out $(MODEL_CHECK_BAD)/no-fb \
	   --model func_slow=$(MODEL_CHECK_BAD)/uic_top_func_slow.lib > $(MODEL_CHECK_BAD)/no-fb.log 2>&1; \
	 status=$$?; sed -n '/^Findings/,/^$$/p' $(MODEL_CHECK_BAD)/no-fb.log; tail -1 $(MODEL_CHECK_BAD)/no-fb.log; \
	 sed -n 's/^ *func\/slow *no arc in the model for [0-9]* ports: //p' $(MODEL_CHECK_BAD)/no-fb.log \
	   | tr ' ' '\n' > $(MODEL_CHECK_BAD)/no-fb.ports; \
	 if [ $$status -eq 1 ] && grep -qx fb_valid $(MODEL_CHECK_BAD)/no-fb.ports \
	      && grep -q '^fb_data\[' $(MODEL_CHECK_BAD)/no-fb.ports \
	      && ! grep -Evq '^(fb_data\[[0-9]+\]|fb_valid)$$' $(MODEL_CHECK_BAD)/no-fb.ports; then \
	   echo "model-check-bad: $$(wc -l < $(MODEL_CHECK_BAD)/no-fb.ports) fb ports lack arcs and no other"; \
	 else echo "model-check-bad: FAIL, status $$status with the fb arcs removed"; exit 1; fi
	@$(model_check) --modes func --corners slow --out $(MODEL_CHECK_BAD)/wrong-rc \
	   --model func_slow=$(MODEL_CHECKED)/uic_top_func_fast.lib > $(MODEL_CHECK_BAD)/wrong-rc.log 2>&1; \
	 status=$$?; cat $(MODEL_CHECK_BAD)/wrong-rc.log; \
	 if [ $$status -eq 2 ] && grep -Eq '^model-check: REFUSED, .*uic_top_func_fast\.lib was written from min RC .* holds max RC' \
	      $(MODEL_CHECK_BAD)/wrong-rc.log; then \
	   echo "model-check-bad: PASS, both wrong models were found and the wrong RC corner refused"; \
	 else echo "model-check-bad: FAIL, status $$status with the fast model and the slow SPEF"; exit 1; fi
