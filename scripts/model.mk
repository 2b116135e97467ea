# -----------------------------------------------------------------------------
# model.mk : Liberty timing models of uic_top and their port check
# -----------------------------------------------------------------------------
MODEL_OUT     ?= build/model
MODEL_INPUTS  ?= $(HANDOFF_OUT)
MODEL_DB      ?= build/uic_top/eco/results/6_final.odb
MODEL_SPEF    ?= $(MODEL_INPUTS)/uic_top_nominal.spef
MODEL_SDC_DIR ?= $(MODEL_INPUTS)
MODEL_JOBS    ?= 3
MODEL_THREADS ?= 1

MODEL_SETS   = func_slow func_typ func_fast shift_slow shift_fast capture_slow capture_fast
MODEL_EXEMPT = clk ring_clk tck rst_n ring_rst_n trst_n

MODEL_CELLS     = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
MODEL_LIBS_slow = $(TOP_LIBS_slow)
MODEL_LIBS_fast = $(TOP_LIBS_fast)
MODEL_LIBS_typ  = $(MODEL_CELLS)/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach m,$(TOP_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib) \
                  $(LANE_ABSTRACT)/uic_lane_typ.lib
MODEL_DRIVER_slow = $(MODEL_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib
MODEL_DRIVER_fast = $(MODEL_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib
MODEL_DRIVER_typ  = $(MODEL_CELLS)/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: top-model top-models model-check model-check-bad

# -----------------------------------------------------------------------------
# One model
# -----------------------------------------------------------------------------
# make top-model MODEL_MODE=func MODEL_CORNER=slow, with MODEL_DB, MODEL_SPEF,
# MODEL_SDC and MODEL_LIB to read and write other files
MODEL_MODE   ?= func
MODEL_CORNER ?= slow
MODEL_SDC    ?= $(MODEL_SDC_DIR)/uic_top_$(MODEL_MODE).sdc
MODEL_LIB    ?= $(MODEL_OUT)/uic_top_$(MODEL_MODE)_$(MODEL_CORNER).lib

# The first session measures the block, the second its model's pins
MODEL_ENV = MODEL_MODE=$(MODEL_MODE) MODEL_CORNER=$(MODEL_CORNER) MODEL_LIB=$(MODEL_LIB) MODEL_SDC=$(MODEL_SDC) \
  MODEL_DB=$(MODEL_DB) MODEL_SPEF=$(MODEL_SPEF) MODEL_LIBS="$(MODEL_LIBS_$(MODEL_CORNER))" MODEL_EXEMPT="$(MODEL_EXEMPT)"

top-model:
	@mkdir -p $(dir $(MODEL_LIB))
	set -o pipefail; { $(MODEL_ENV) openroad -no_init -no_splash -threads $(MODEL_THREADS) -exit scripts/model.tcl \
	  && $(MODEL_ENV) sta -no_init -no_splash -threads $(MODEL_THREADS) -exit scripts/model_lib.tcl; } 2>&1 \
	  | tee $(basename $(MODEL_LIB)).log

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
# The models checked are the hand-off's own
MODEL_CHECKED    ?= $(HANDOFF_OUT)
MODEL_CHECK      ?= build/model-check
MODEL_CHECK_BAD  ?= build/model-check-bad
MODEL_CHECK_JOBS ?= 2

model_check = $(PYTHON) scripts/model_check.py --db $(MODEL_DB) --spef $(MODEL_SPEF) --sdc-dir $(MODEL_SDC_DIR) \
  --models $(MODEL_CHECKED) --liberty "slow=$(MODEL_LIBS_slow)" --liberty "fast=$(MODEL_LIBS_fast)" \
  --cells slow=$(MODEL_DRIVER_slow) --cells fast=$(MODEL_DRIVER_fast) --jobs $(MODEL_CHECK_JOBS)

# The typical corner has a func model alone
model-check:
	$(model_check) --out $(MODEL_CHECK) --latency $(MODEL_CHECK)/uic_top_latency.txt
	$(model_check) --modes func --corners typ --liberty "typ=$(MODEL_LIBS_typ)" --cells typ=$(MODEL_DRIVER_typ) \
	  --out $(MODEL_CHECK)/typ --latency $(MODEL_CHECK)/uic_top_latency_typ.txt

# -----------------------------------------------------------------------------
# Same check on a wrong corner and on a model without the fb arcs
# -----------------------------------------------------------------------------
# Passes only when both runs end with status 1 for the intended reason: the
# slow check with the fast models finds the adc group off, and the slow func
# check with a copy of its model without any timing group of fb_data and
# fb_valid names the fb group. A run that cannot time exits with 2 and does
# not count as a detected fault.
MODEL_BAD_MODES = func shift capture

model-check-bad:
	rm -rf $(MODEL_CHECK_BAD)
	@mkdir -p $(MODEL_CHECK_BAD)
	@$(model_check) --corners slow --out $(MODEL_CHECK_BAD)/fast-at-slow \
	   $(foreach m,$(MODEL_BAD_MODES),--model $(m)_slow=$(MODEL_CHECKED)/uic_top_$(m)_fast.lib) \
	   > $(MODEL_CHECK_BAD)/fast-at-slow.log 2>&1; \
	 status=$$?; sed -n '/^Findings/,/^$$/p' $(MODEL_CHECK_BAD)/fast-at-slow.log; tail -1 $(MODEL_CHECK_BAD)/fast-at-slow.log; \
	 if [ $$status -eq 1 ] && grep -Eq '^ *func/slow +adc in +(setup|hold) [-+][0-9]+ ps' \
	      $(MODEL_CHECK_BAD)/fast-at-slow.log; then \
	   echo "model-check-bad: the fast models differ at slow"; \
	 else echo "model-check-bad: FAIL, status $$status with the fast models at slow"; exit 1; fi
	$(PYTHON) scripts/model_check.py --strip $(MODEL_CHECKED)/uic_top_func_slow.lib \
	  $(MODEL_CHECK_BAD)/uic_top_func_slow.lib 'fb_data*,fb_valid'
	@$(model_check) --modes func --corners slow --out $(MODEL_CHECK_BAD)/no-fb \
	   --model func_slow=$(MODEL_CHECK_BAD)/uic_top_func_slow.lib > $(MODEL_CHECK_BAD)/no-fb.log 2>&1; \
	 status=$$?; sed -n '/^Findings/,/^$$/p' $(MODEL_CHECK_BAD)/no-fb.log; tail -1 $(MODEL_CHECK_BAD)/no-fb.log; \
	 if [ $$status -eq 1 ] && grep -q '^ *func/slow *fb in *no arc in the model' $(MODEL_CHECK_BAD)/no-fb.log; then \
	   echo "model-check-bad: PASS, both wrong models were found"; \
	 else echo "model-check-bad: FAIL, status $$status with the fb arcs removed"; exit 1; fi
