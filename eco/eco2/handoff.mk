# -----------------------------------------------------------------------------
# handoff.mk : hand-off of ECO 2's top
# -----------------------------------------------------------------------------
# Release 1.2's targets run here on the database of ECO 2's new top run,
# each with its own output folder under build/eco2. The lane is release
# 1.2's (run L8), with the Liberty views of make lane-views.
ECO2_RELEASE   = 1.2.4
ECO2_LANE_GDS ?= build/uic_lane/eco/results/6_final.gds
ECO2_JOBS     ?= 4

ECO2_BASE_CONFIG = signoff/uic_top.toml
ECO2_BASE_DB    ?= build/uic_top/eco/results/6_final.odb
ECO2_BASE_GDS   ?= build/uic_top/eco/results/6_final.gds

ECO2_HANDOFF  ?= $(ECO2)/handoff
ECO2_MODEL    ?= $(ECO2)/model
ECO2_ABSTRACT ?= $(ECO2)/abstract

.PHONY: eco2-models eco2-model-constraints eco2-model-check eco2-abstract eco2-abstract-base eco2-abstract-compare \
        eco2-abstract-check eco2-pin-order eco2-handoff eco2-handoff-checks

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------
# The models read the resolved SDC of every mode, which handoff.py writes
# from ECO 2's database with its sign-off's parasitics. That sign-off must
# have been run on this database, or the SDC is refused.
ECO2_MODEL_SDC     ?= $(ECO2_MODEL)/constraints
ECO2_MODEL_CHECKED ?= $(ECO2_MODEL)
ECO2_MODEL_CHECK   ?= $(ECO2_MODEL)/check

ECO2_MODEL_VARIABLES = MODEL_DB=$(ECO2_TOP_DB) MODEL_PARASITICS=$(ECO2_SIGNOFF_RC)

eco2-model-constraints:
	rm -rf $(ECO2_MODEL_SDC)
	$(PYTHON) scripts/handoff.py --only constraints --out $(ECO2_MODEL_SDC) --jobs $(ECO2_JOBS) \
	  --top-config $(ECO2_CONFIG) --top-odb $(ECO2_TOP_DB) --top-signoff $(ECO2_SIGNOFF_DIR) \
	  --lane-odb $(ECO2_LANE_DB) --libs-slow "$(TOP_LIBS_slow)" --libs-fast "$(TOP_LIBS_fast)"

eco2-models: eco2-model-constraints lane-views
	$(MAKE) --no-print-directory top-models $(ECO2_MODEL_VARIABLES) MODEL_OUT=$(ECO2_MODEL) \
	  MODEL_SDC_DIR=$(ECO2_MODEL_SDC)

# The comparison and its bars are release 1.2's, and so is the refusal of a
# model or SPEF of another RC corner
eco2-model-check:
	$(MAKE) --no-print-directory model-check $(ECO2_MODEL_VARIABLES) MODEL_SDC_DIR=$(ECO2_MODEL_SDC) \
	  MODEL_CHECKED=$(ECO2_MODEL_CHECKED) MODEL_CHECK=$(ECO2_MODEL_CHECK)

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Release 1.2's abstract is written again from release 1.2's final database
# by the same script, so that both sides of the comparison are made alike.
# It is rewritten when older than that database. The database is not made a
# prerequisite, because its rule would run release 1.2's flow.
ECO2_ABSTRACT_BASE_OUT = $(ECO2_ABSTRACT)/release_1_2
ECO2_ABSTRACT_BASE     = $(ECO2_ABSTRACT_BASE_OUT)/uic_top.lef
ECO2_ABSTRACT_CHECKED ?= $(ECO2_HANDOFF)/uic_top.lef

eco2-abstract-base:
	@if [ -s $(ECO2_ABSTRACT_BASE) ] && [ -f $(ECO2_BASE_DB) ] && [ -f $(ECO2_BASE_GDS) ] \
	     && [ $(ECO2_ABSTRACT_BASE) -nt $(ECO2_BASE_DB) ] && [ $(ECO2_ABSTRACT_BASE) -nt $(ECO2_BASE_GDS) ]; then \
	   echo "eco2-abstract-base: $(ECO2_ABSTRACT_BASE) is newer than $(ECO2_BASE_DB), kept"; \
	 else \
	   $(MAKE) --no-print-directory top-abstract ABSTRACT_STAGE=final ABSTRACT_DB=$(ECO2_BASE_DB) \
	     ABSTRACT_GDS=$(ECO2_BASE_GDS) ABSTRACT_CONFIG=$(ECO2_BASE_CONFIG) ABSTRACT_OUT=$(ECO2_ABSTRACT_BASE_OUT); \
	 fi

# The new run's own abstract, for a comparison before the hand-off
# (ECO2_ABSTRACT_CHECKED=build/eco2/abstract/uic_top.lef)
eco2-abstract:
	$(MAKE) --no-print-directory top-abstract ABSTRACT_STAGE=final ABSTRACT_DB=$(ECO2_TOP_DB) \
	  ABSTRACT_GDS=$(ECO2_TOP_GDS) ABSTRACT_CONFIG=$(ECO2_CONFIG) ABSTRACT_OUT=$(ECO2_ABSTRACT)

# The chip has been wired to release 1.2's abstract, and the new run was laid
# out inside its outline, pins and taps, so no port, pin shape, tap or
# outline may differ.
eco2-abstract-compare: eco2-abstract-base
	$(MAKE) --no-print-directory abstract-compare ABSTRACT_REFERENCE=$(ECO2_ABSTRACT_BASE) \
	  ABSTRACT_CHECKED=$(ECO2_ABSTRACT_CHECKED)

eco2-abstract-check:
	$(MAKE) --no-print-directory abstract-check ABSTRACT_STAGE=final ABSTRACT_DB=$(ECO2_TOP_DB) \
	  ABSTRACT_CONFIG=$(ECO2_CONFIG) ABSTRACT_CHECKED=$(ECO2_ABSTRACT_CHECKED) ABSTRACT_OUT=$(ECO2_ABSTRACT)

# -----------------------------------------------------------------------------
# West-edge pin order
# -----------------------------------------------------------------------------
eco2-pin-order:
	$(MAKE) --no-print-directory pin-order HANDOFF_OUT=$(ECO2_HANDOFF) HANDOFF_TOP_ODB=$(ECO2_TOP_DB)

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------
# The manifest names the release, ECO 2 as a new run of the top from the
# patched copy, the patches and the make file that built the copy and the
# run, and release 1.2's database, whose abstract the hand-off's must equal.
# A differing abstract stops the hand-off.
ECO2_HANDOFF_FILES = eco/eco2/eco2.mk $(ECO2_PATCHES)

eco2-handoff: eco2-abstract-base lane-views
	$(PYTHON) scripts/handoff.py --out $(ECO2_HANDOFF) --jobs $(ECO2_JOBS) \
	  --top-config $(ECO2_CONFIG) --top-odb $(ECO2_TOP_DB) --top-gds $(ECO2_TOP_GDS) --top-signoff $(ECO2_SIGNOFF_DIR) \
	  --lane-odb $(ECO2_LANE_DB) --lane-gds $(ECO2_LANE_GDS) --lane-signoff $(ECO2_SIGNOFF_LANE_DIR) \
	  --release $(ECO2_RELEASE) --eco "ECO 2" --eco-source $(ECO2_SRC) \
	  $(foreach file,$(ECO2_HANDOFF_FILES),--eco-file $(file)) \
	  --base-release 1.2 --base-odb $(ECO2_BASE_DB) --abstract-reference $(ECO2_ABSTRACT_BASE) \
	  --libs-slow "$(TOP_LIBS_slow)" --libs-fast "$(TOP_LIBS_fast)"

# The checks of make handoff-checks on the hand-off's own files, and the
# abstract against release 1.2's as its own result. The model check's output
# goes beside the models of eco2-models.
eco2-handoff-checks:
	$(MAKE) --no-print-directory eco2-handoff
	$(MAKE) --no-print-directory -k eco2-pin-order eco2-abstract-check eco2-abstract-compare eco2-model-check \
	  ECO2_MODEL_SDC=$(ECO2_HANDOFF) ECO2_MODEL_CHECKED=$(ECO2_HANDOFF) ECO2_MODEL_CHECK=$(ECO2_MODEL)/handoff-check

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
# The placed and routed top of ECO 2's run, as release 1.2's pictures are
# drawn
.PHONY: eco2-pictures

eco2-pictures:
	@mkdir -p $(PICTURES)
	PICTURE_DB=$(ECO2_TOP_DB) PICTURE_DEF=$(PICTURES)/uic_top_eco2_placed.def \
	  openroad -no_init -no_splash -exit scripts/placed_def.tcl > $(PICTURES)/uic_top_eco2_placed.log 2>&1
	$(call picture,$(PICTURES)/uic_top_eco2_placed.def,uic_top_placed,-rd routing=0)
	$(call picture,$(ECO2_FINAL)/6_final.def,uic_top_routed,-rd levels=1)
