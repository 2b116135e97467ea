# -----------------------------------------------------------------------------
# spare.mk : spare cell check on both levels
# -----------------------------------------------------------------------------
PYTHON              ?= python3
SPARE_CHECK_LANE_DB ?= build/uic_lane/eco/results/6_final.odb
SPARE_CHECK_TOP_DB  ?= build/uic_top/eco/results/6_final.odb
SPARE_CHECK_BUILD   ?= build/spare-check
SPARE_CHECK_BAD     ?= build/spare-check-bad
SPARE_BAD_CLUSTER   ?= spare_1_0
SPARE_BAD_PIN       ?= spare_0_0_mux0/S

SPARE_CHECK = $(PYTHON) scripts/spare_check.py

.PHONY: spare-check spare-check-bad

# -----------------------------------------------------------------------------
# Counts after a flow stage
# -----------------------------------------------------------------------------
# $(call spare_count,DB,STAGE,REPORT_FILE) fails on any finding and on a
# database that cannot be read. The full report goes to spare-STAGE beside
# the report file.
define spare_count
mkdir -p $(dir $(3))
set -o pipefail; $(SPARE_CHECK) --level $(1) --stage $(2) --out $(dir $(3))spare-$(2) 2>&1 | tee $(3)
endef

# -----------------------------------------------------------------------------
# Final databases
# -----------------------------------------------------------------------------
spare-check:
	$(SPARE_CHECK) --level uic_lane=$(SPARE_CHECK_LANE_DB) --level uic_top=$(SPARE_CHECK_TOP_DB) \
	  --distances --out $(SPARE_CHECK_BUILD)

# -----------------------------------------------------------------------------
# Lane copies with a cluster removed and an input left open
# -----------------------------------------------------------------------------
# The original must carry neither fault. Each copy must exit with 1 and name
# its fault, and a copy that cannot be read (exit 2) does not count.
spare-check-bad:
	rm -rf $(SPARE_CHECK_BAD)
	mkdir -p $(SPARE_CHECK_BAD)
	SPARE_BAD_IN=$(SPARE_CHECK_LANE_DB) SPARE_BAD_OUT=$(SPARE_CHECK_BAD)/uic_lane_cluster.odb \
	  SPARE_BAD_CLUSTER=$(SPARE_BAD_CLUSTER) openroad -no_init -no_splash -threads 1 -exit scripts/spare_bad.tcl
	SPARE_BAD_IN=$(SPARE_CHECK_LANE_DB) SPARE_BAD_OUT=$(SPARE_CHECK_BAD)/uic_lane_open.odb \
	  SPARE_BAD_PIN=$(SPARE_BAD_PIN) openroad -no_init -no_splash -threads 1 -exit scripts/spare_bad.tcl
	$(SPARE_CHECK) --level uic_lane=$(SPARE_CHECK_LANE_DB) --out $(SPARE_CHECK_BAD)/original \
	  > $(SPARE_CHECK_BAD)/original.log; test $$? -le 1
	! grep -E 'cluster $(SPARE_BAD_CLUSTER) is missing|$(SPARE_BAD_PIN): input open' $(SPARE_CHECK_BAD)/original.log
	$(SPARE_CHECK) --level uic_lane=$(SPARE_CHECK_BAD)/uic_lane_cluster.odb --out $(SPARE_CHECK_BAD)/cluster \
	  > $(SPARE_CHECK_BAD)/cluster.log; test $$? -eq 1
	grep 'cluster $(SPARE_BAD_CLUSTER) is missing' $(SPARE_CHECK_BAD)/cluster.log
	$(SPARE_CHECK) --level uic_lane=$(SPARE_CHECK_BAD)/uic_lane_open.odb --out $(SPARE_CHECK_BAD)/open \
	  > $(SPARE_CHECK_BAD)/open.log; test $$? -eq 1
	grep '$(SPARE_BAD_PIN): input open' $(SPARE_CHECK_BAD)/open.log
	@echo "spare-check-bad: PASS (cluster $(SPARE_BAD_CLUSTER) and input $(SPARE_BAD_PIN) found, each with exit 1)"
