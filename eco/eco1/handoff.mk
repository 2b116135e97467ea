# -----------------------------------------------------------------------------
# handoff.mk : hand-off of release 1.2.1, made by ECO 1
# -----------------------------------------------------------------------------
# Release 1.2's targets run here on the ECO's top database, each with its
# own output folder under build/eco1. The lane is release 1.2's (run L8),
# so its views are handed off as that release hands them.
ECO1_RELEASE   = 1.2.1
ECO1_CONFIG    = signoff/uic_top_eco1.toml
ECO1_SCRIPT   ?= eco/eco1/eco1.tcl
ECO1_TOP_DB   ?= $(ECO1)/top/results/6_final.odb
ECO1_TOP_GDS  ?= $(ECO1)/top/results/6_final.gds
ECO1_SIGNOFF_DIR ?= build/signoff/uic_top_eco1
ECO1_JOBS     ?= 4

ECO1_BASE_CONFIG = signoff/uic_top.toml
ECO1_BASE_DB    ?= build/uic_top/eco/results/6_final.odb
ECO1_BASE_GDS   ?= build/uic_top/eco/results/6_final.gds

ECO1_HANDOFF  ?= $(ECO1)/handoff
ECO1_MODEL    ?= $(ECO1)/model
ECO1_ABSTRACT ?= $(ECO1)/abstract

.PHONY: eco1-models eco1-model-constraints eco1-model-check eco1-abstract eco1-abstract-base eco1-abstract-compare \
        eco1-abstract-check eco1-pin-order eco1-handoff eco1-handoff-checks

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------
# The models read the resolved SDC of every mode, which handoff.py writes
# from the ECO's database with the ECO sign-off's parasitics. That sign-off
# must have been run on this database, or the SDC is refused.
ECO1_MODEL_SDC     ?= $(ECO1_MODEL)/constraints
ECO1_MODEL_CHECKED ?= $(ECO1_MODEL)
ECO1_MODEL_CHECK   ?= $(ECO1_MODEL)/check

ECO1_MODEL_VARIABLES = MODEL_DB=$(ECO1_TOP_DB) MODEL_PARASITICS=$(ECO1_SIGNOFF_DIR)/parasitics

eco1-model-constraints:
	rm -rf $(ECO1_MODEL_SDC)
	$(PYTHON) scripts/handoff.py --only constraints --out $(ECO1_MODEL_SDC) --jobs $(ECO1_JOBS) \
	  --top-config $(ECO1_CONFIG) --top-odb $(ECO1_TOP_DB) --top-signoff $(ECO1_SIGNOFF_DIR) \
	  --libs-slow "$(TOP_LIBS_slow)" --libs-fast "$(TOP_LIBS_fast)"

eco1-models: eco1-model-constraints
	$(MAKE) --no-print-directory top-models $(ECO1_MODEL_VARIABLES) MODEL_OUT=$(ECO1_MODEL) \
	  MODEL_SDC_DIR=$(ECO1_MODEL_SDC)

# The comparison and its bars are release 1.2's, and so is the refusal of a
# model or SPEF of another RC corner
eco1-model-check:
	$(MAKE) --no-print-directory model-check $(ECO1_MODEL_VARIABLES) MODEL_SDC_DIR=$(ECO1_MODEL_SDC) \
	  MODEL_CHECKED=$(ECO1_MODEL_CHECKED) MODEL_CHECK=$(ECO1_MODEL_CHECK)

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Release 1.2's abstract is written again from release 1.2's final database
# by the same script, so that both sides of the comparison are made alike.
# It is rewritten when older than that database. The database is not made a
# prerequisite, because its rule would run release 1.2's flow.
ECO1_ABSTRACT_BASE_OUT = $(ECO1_ABSTRACT)/release_1_2
ECO1_ABSTRACT_BASE     = $(ECO1_ABSTRACT_BASE_OUT)/uic_top.lef
ECO1_ABSTRACT_CHECKED ?= $(ECO1_HANDOFF)/uic_top.lef

eco1-abstract-base:
	@if [ -s $(ECO1_ABSTRACT_BASE) ] && [ -f $(ECO1_BASE_DB) ] && [ -f $(ECO1_BASE_GDS) ] \
	     && [ $(ECO1_ABSTRACT_BASE) -nt $(ECO1_BASE_DB) ] && [ $(ECO1_ABSTRACT_BASE) -nt $(ECO1_BASE_GDS) ]; then \
	   echo "eco1-abstract-base: $(ECO1_ABSTRACT_BASE) is newer than $(ECO1_BASE_DB), kept"; \
	 else \
	   $(MAKE) --no-print-directory top-abstract ABSTRACT_STAGE=final ABSTRACT_DB=$(ECO1_BASE_DB) \
	     ABSTRACT_GDS=$(ECO1_BASE_GDS) ABSTRACT_CONFIG=$(ECO1_BASE_CONFIG) ABSTRACT_OUT=$(ECO1_ABSTRACT_BASE_OUT); \
	 fi

eco1-abstract:
	$(MAKE) --no-print-directory top-abstract ABSTRACT_STAGE=final ABSTRACT_DB=$(ECO1_TOP_DB) \
	  ABSTRACT_GDS=$(ECO1_TOP_GDS) ABSTRACT_CONFIG=$(ECO1_CONFIG) ABSTRACT_OUT=$(ECO1_ABSTRACT)

# No port, pin shape, tap or outline may change in a metal-only ECO
eco1-abstract-compare: eco1-abstract eco1-abstract-base
	$(MAKE) --no-print-directory abstract-compare ABSTRACT_REFERENCE=$(ECO1_ABSTRACT_BASE) \
	  ABSTRACT_CHECKED=$(ECO1_ABSTRACT)/uic_top.lef

eco1-abstract-check:
	$(MAKE) --no-print-directory abstract-check ABSTRACT_STAGE=final ABSTRACT_DB=$(ECO1_TOP_DB) \
	  ABSTRACT_CONFIG=$(ECO1_CONFIG) ABSTRACT_CHECKED=$(ECO1_ABSTRACT_CHECKED) ABSTRACT_OUT=$(ECO1_ABSTRACT)

# -----------------------------------------------------------------------------
# West-edge pin order
# -----------------------------------------------------------------------------
eco1-pin-order:
	$(MAKE) --no-print-directory pin-order HANDOFF_OUT=$(ECO1_HANDOFF) HANDOFF_TOP_ODB=$(ECO1_TOP_DB)

# -----------------------------------------------------------------------------
# Hand-off of release 1.2.1
# -----------------------------------------------------------------------------
# The manifest names the release, the ECO's script and patches and the
# database it was made on, and records the comparison of the hand-off's
# abstract with release 1.2's. A differing abstract stops the hand-off.
ECO1_HANDOFF_FILES = $(ECO1_SCRIPT) $(ECO1_PATCHES)

eco1-handoff: eco1-abstract-base
	$(PYTHON) scripts/handoff.py --out $(ECO1_HANDOFF) --jobs $(ECO1_JOBS) \
	  --top-config $(ECO1_CONFIG) --top-odb $(ECO1_TOP_DB) --top-gds $(ECO1_TOP_GDS) --top-signoff $(ECO1_SIGNOFF_DIR) \
	  --release $(ECO1_RELEASE) --eco "ECO 1" $(foreach file,$(ECO1_HANDOFF_FILES),--eco-file $(file)) \
	  --base-release 1.2 --base-odb $(ECO1_BASE_DB) --abstract-reference $(ECO1_ABSTRACT_BASE) \
	  --libs-slow "$(TOP_LIBS_slow)" --libs-fast "$(TOP_LIBS_fast)"

# The checks of make handoff-checks, on the hand-off's own files. The model
# check's output goes beside the models of eco1-models.
eco1-handoff-checks:
	$(MAKE) --no-print-directory eco1-handoff
	$(MAKE) --no-print-directory -k eco1-pin-order eco1-abstract-check eco1-model-check \
	  ECO1_MODEL_SDC=$(ECO1_HANDOFF) ECO1_MODEL_CHECKED=$(ECO1_HANDOFF) ECO1_MODEL_CHECK=$(ECO1_MODEL)/handoff-check
