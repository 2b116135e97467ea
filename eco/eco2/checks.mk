# -----------------------------------------------------------------------------
# checks.mk : ECO 2's own checks on the patched copies
# -----------------------------------------------------------------------------
ECO2_CHECKS      ?= $(ECO2)/checks
RESET_CROSSING    = $(PYTHON) eco/eco2/reset_crossing.py
RESET_BAD         = $(ECO2_CHECKS)/reset-crossing-bad
RESET_BAD_NAMES   = req_data core_rdata core_err tw_din bist_fail

.PHONY: eco2-reset-check eco2-reset-check-bad

# -----------------------------------------------------------------------------
# Reset crossings
# -----------------------------------------------------------------------------
eco2-reset-check: $(ECO2_DESIGN)
	$(RESET_CROSSING) $(ECO2_SRC) --out $(ECO2_CHECKS)/reset-crossing

# Release 1.2.1 clears its crossing and SRAM input registers with their own
# side's reset, so the check must end with exit 1 and name each register of
# RESET_BAD_NAMES. Exit 2 or a missing name fails the target.
eco2-reset-check-bad: $(ECO1_DESIGN)
	@mkdir -p $(RESET_BAD)
	$(RESET_CROSSING) $(ECO1_SRC) --out $(RESET_BAD) | tee $(RESET_BAD)/report.txt; \
	  code=$${PIPESTATUS[0]}; \
	  if [ "$$code" != 1 ]; then echo "eco2-reset-check-bad: FAIL, exit $$code on release 1.2.1, not 1"; exit 1; fi
	@for name in $(RESET_BAD_NAMES); do \
	   grep -Eq "^reset_crossing: ([^ ]*\.)?$$name(\[[^ ]*\])? \(" $(RESET_BAD)/report.txt || \
	     { echo "eco2-reset-check-bad: FAIL, $$name not named on release 1.2.1"; exit 1; }; \
	 done
	@echo "eco2-reset-check-bad: PASS (exit 1 on release 1.2.1, naming $(RESET_BAD_NAMES))"
