# -----------------------------------------------------------------------------
# checks.mk : release 1.2's own checks on ECO 1
# -----------------------------------------------------------------------------
ECO1_CHECKS       ?= $(ECO1)/checks
ECO1_TOP_DB       ?= $(ECO1)/top/results/6_final.odb
ECO1_LANE_DB      ?= build/uic_lane/eco/results/6_final.odb
ECO1_SPLICE       ?= $(ECO1)/top/reports/eco1_splice.tsv
ECO1_SPARES       ?= $(ECO1)/top/reports/eco1_spares.tsv
ECO1_SIGNOFF      ?= uic_top_eco1
ECO1_SIGNOFF_LANE ?= uic_lane
ECO1_PARASITICS   ?= $(ECO1_CHECKS)/spef-compare/parasitics
ECO1_SIGNOFF_RC   ?= build/signoff/$(ECO1_SIGNOFF)/parasitics

ECO1_OWN = eco1-flat-timing eco1-scansim eco1-xcheck eco1-mbist-netlist eco1-spef-compare eco1-spare-check

.PHONY: eco1-own eco1-scansim eco1-flat-timing eco1-spare-check eco1-spare-check-bad eco1-mbist-netlist \
        eco1-spef-compare eco1-xcheck eco1-top-parasitics

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------
# One after the other, since most are long runs at four threads. Each keeps
# its exit code in the checks folder, and a missing code fails.
eco1-own:
	@mkdir -p $(ECO1_CHECKS)
	@for check in $(ECO1_OWN); do \
	   rm -f $(ECO1_CHECKS)/$$check.rc; \
	   $(MAKE) -k --no-print-directory $$check; echo $$? > $(ECO1_CHECKS)/$$check.rc; \
	 done
	@status=0; \
	 for check in $(ECO1_OWN); do \
	   code=$$(cat $(ECO1_CHECKS)/$$check.rc 2>/dev/null); \
	   echo "make eco1-own, $$check: exit code $${code:-missing}"; \
	   [ "$$code" = 0 ] || status=1; \
	 done; \
	 exit $$status

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------
# The spliced spare flop adds one to its chain's stitched count, so a missing
# or unreadable splice record fails the check.
eco1-scansim:
	SCANSIM_WORK=$(ECO1_CHECKS)/scansim SCANSIM_NETLISTS=$(ECO1_CHECKS)/scansim \
	  SCANSIM_TOP_ODB=$(ECO1_TOP_DB) SCANSIM_LANE_ODB=$(ECO1_LANE_DB) SCANSIM_SPLICE=$(ECO1_SPLICE) \
	  scripts/scansim.sh

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# Netlists and corner SPEFs from the sign-off runs of ECO 1's top and the
# lane, all modes and corners, at release 1.2's targets
eco1-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_STAGE=final FLAT_BUILD=$(ECO1_CHECKS)/flat-timing \
	  FLAT_SIGNOFF_TOP=$(ECO1_SIGNOFF) FLAT_SIGNOFF_LANE=$(ECO1_SIGNOFF_LANE)

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# The top's used spares are held to the ECO's list, the unused ones and the
# lane to the rules of release 1.2.
eco1-spare-check:
	$(SPARE_CHECK) --level uic_lane=$(ECO1_LANE_DB) --level uic_top=$(ECO1_TOP_DB) \
	  --used uic_top=$(ECO1_SPARES) --distances --out $(ECO1_CHECKS)/spare-check

# Release 1.2's lane cases, then two copies of the ECO's list: one without
# its first spare, which must be named as used but not listed, and one with
# an unused spare added, which must be named as still tied. The full list
# must carry neither finding.
ECO1_SPARE_BAD  = $(ECO1_CHECKS)/spare-check-bad
ECO1_SPARE_PICK = import json, sys; spares = json.load(open(sys.argv[1]))["spares"]; \
  listed = {line.split("\t")[0] for line in open(sys.argv[2])}; log = open(sys.argv[3]).read(); \
  print(next(name for name in sorted(spares) if name.endswith("_nand0") and name not in listed and name not in log))

eco1-spare-check-bad:
	rm -rf $(ECO1_SPARE_BAD)
	$(MAKE) --no-print-directory spare-check-bad SPARE_CHECK_BAD=$(ECO1_SPARE_BAD)/lane \
	  SPARE_CHECK_LANE_DB=$(ECO1_LANE_DB)
	@mkdir -p $(ECO1_SPARE_BAD)
	$(SPARE_CHECK) --level uic_top=$(ECO1_TOP_DB) --used uic_top=$(ECO1_SPARES) --out $(ECO1_SPARE_BAD)/original \
	  > $(ECO1_SPARE_BAD)/original.log; test $$? -le 1
	@set -e; \
	 removed=$$(awk -F'\t' 'NR == 2 { print $$1 }' $(ECO1_SPARES)); \
	 added=$$($(PYTHON) -c '$(ECO1_SPARE_PICK)' $(ECO1_SPARE_BAD)/original/uic_top.dump.json $(ECO1_SPARES) \
	   $(ECO1_SPARE_BAD)/original.log); \
	 if [ -z "$$removed" ]; then echo "eco1-spare-check-bad: FAIL, no spare listed in $(ECO1_SPARES)"; exit 1; fi; \
	 echo "$$removed" > $(ECO1_SPARE_BAD)/removed.txt; echo "$$added" > $(ECO1_SPARE_BAD)/added.txt; \
	 awk -F'\t' -v name="$$removed" 'NR == 1 || $$1 != name' $(ECO1_SPARES) > $(ECO1_SPARE_BAD)/removed.tsv; \
	 { cat $(ECO1_SPARES); printf '%s\tsg13g2_nand2_2\tnot connected\n' "$$added"; } > $(ECO1_SPARE_BAD)/added.tsv
	! grep -E "$$(cat $(ECO1_SPARE_BAD)/removed.txt): in use, but not in the list|$$(cat $(ECO1_SPARE_BAD)/added.txt)/" \
	  $(ECO1_SPARE_BAD)/original.log
	$(SPARE_CHECK) --level uic_top=$(ECO1_TOP_DB) --used uic_top=$(ECO1_SPARE_BAD)/removed.tsv \
	  --out $(ECO1_SPARE_BAD)/removed > $(ECO1_SPARE_BAD)/removed.log; test $$? -eq 1
	grep "^uic_top: $$(cat $(ECO1_SPARE_BAD)/removed.txt): in use, but not in the list of used spares" \
	  $(ECO1_SPARE_BAD)/removed.log
	$(SPARE_CHECK) --level uic_top=$(ECO1_TOP_DB) --used uic_top=$(ECO1_SPARE_BAD)/added.tsv \
	  --out $(ECO1_SPARE_BAD)/added > $(ECO1_SPARE_BAD)/added.log; test $$? -eq 1
	grep "^uic_top: $$(cat $(ECO1_SPARE_BAD)/added.txt)/A: listed as used (not connected), but still on" \
	  $(ECO1_SPARE_BAD)/added.log
	@echo "eco1-spare-check-bad: PASS (lane cases of release 1.2, $$(cat $(ECO1_SPARE_BAD)/removed.txt) left out" \
	  "of the list and $$(cat $(ECO1_SPARE_BAD)/added.txt) added to it found, each with exit 1)"

# -----------------------------------------------------------------------------
# Memory BIST on the netlists
# -----------------------------------------------------------------------------
# The patched copy's package, bench and expected results
eco1-mbist-netlist: $(ECO1_DESIGN)
	MBIST_WORK=$(ECO1_CHECKS)/mbist-netlist MBIST_TOP_VIEW=$(ECO1_TOP_DB) MBIST_LANE_VIEW=$(ECO1_LANE_DB) \
	  MBIST_SOURCE=$(ECO1_SRC) scripts/mbist_netlist.sh

# -----------------------------------------------------------------------------
# Own extraction against sign-off's
# -----------------------------------------------------------------------------
# The lane is release 1.2's and is compared there.
$(eval $(call parasitics_rules,eco1-top-parasitics,$(ECO1_TOP_DB),$(ECO1_PARASITICS)))

eco1-spef-compare: eco1-top-parasitics
	$(call spef_compare_run,uic_top:$(ECO1_PARASITICS):$(ECO1_SIGNOFF_RC),$(ECO1_CHECKS)/spef-compare,eco1-spef-compare)

# -----------------------------------------------------------------------------
# Four-state outputs
# -----------------------------------------------------------------------------
eco1-xcheck: $(ECO1_DESIGN)
	scripts/xcheck.sh -r $(ECO1_SRC) -d $(ECO1_SRC)/designs/uic_top.json \
	  -b $(ECO1_SRC)/tests/xcheck/uic_xcheck_tb.sv -o $(ECO1_CHECKS)/xcheck
