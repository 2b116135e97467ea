# -----------------------------------------------------------------------------
# own.mk : release 1.2's own checks on ECO 2
# -----------------------------------------------------------------------------
# ECO 2's top is a new run inside the patched copy, so its database, plan,
# taps and logs are the copy's. The lane is release 1.2's (run L8).
ECO2_CHECKS           ?= $(ECO2)/checks
ECO2_CONFIG            = signoff/uic_top_eco2.toml
ECO2_TOP_DB           ?= $(ECO2_FINAL)/6_final.odb
ECO2_TOP_GDS          ?= $(ECO2_FINAL)/6_final.gds
ECO2_TOP_PLAN         ?= $(ECO2_WORK)/uic_top/floorplan/floorplan.json
ECO2_TOP_TAPS         ?= $(ECO2_WORK)/uic_top/floorplan/power_sources.toml
ECO2_TOP_LOGS         ?= $(ECO2_WORK)/uic_top/logs
ECO2_LANE_DB          ?= build/uic_lane/eco/results/6_final.odb
ECO2_LANE_LOGS        ?= build/uic_lane/logs
ECO2_SIGNOFF          ?= uic_top_eco2
ECO2_SIGNOFF_LANE     ?= uic_lane
ECO2_SIGNOFF_DIR      ?= build/signoff/$(ECO2_SIGNOFF)
ECO2_SIGNOFF_LANE_DIR ?= build/signoff/$(ECO2_SIGNOFF_LANE)
ECO2_SIGNOFF_RC       ?= $(ECO2_SIGNOFF_DIR)/parasitics
ECO2_PARASITICS       ?= $(ECO2_CHECKS)/spef-compare/parasitics

ECO2_OWN               = eco2-lane-view-check eco2-flat-timing eco2-physical-checks eco2-scansim eco2-xcheck eco2-mbist-netlist eco2-spef-compare \
           eco2-spare-check eco2-ir-shift eco2-release-check eco2-antenna-check eco2-tm2-spacing

.PHONY: eco2-antenna-check eco2-antenna-check-bad eco2-tm2-spacing eco2-tm2-spacing-bad
.PHONY: eco2-own eco2-flat-timing eco2-physical-checks eco2-scansim eco2-xcheck eco2-mbist-netlist \
        eco2-spef-compare eco2-top-parasitics eco2-spare-check eco2-ir-shift eco2-release-check \
        eco2-release-check-bad

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------
# One after the other, since most are long runs at four threads. Each keeps
# its exit code in the checks folder, and a missing code fails.
eco2-own:
	@mkdir -p $(ECO2_CHECKS)
	@for check in $(ECO2_OWN); do \
	   rm -f $(ECO2_CHECKS)/$$check.rc; \
	   $(MAKE) -k --no-print-directory $$check; echo $$? > $(ECO2_CHECKS)/$$check.rc; \
	 done
	@status=0; \
	 for check in $(ECO2_OWN); do \
	   code=$$(cat $(ECO2_CHECKS)/$$check.rc 2>/dev/null); \
	   echo "make eco2-own, $$check: exit code $${code:-missing}"; \
	   [ "$$code" = 0 ] || status=1; \
	 done; \
	 exit $$status

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# Netlists and corner SPEFs from the sign-off runs of ECO 2's top and the
# lane, all modes and corners, at release 1.2's targets. The files are named
# from the sign-off folders, so that a folder elsewhere can be given.
ECO2_FLAT_FILES = FLAT_TOP_NETLIST=$(ECO2_SIGNOFF_DIR)/layout/final.v \
                  FLAT_LANE_NETLIST=$(ECO2_SIGNOFF_LANE_DIR)/layout/final.v \
                  FLAT_TOP_SPEF_slow=$(ECO2_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
                  FLAT_TOP_SPEF_fast=$(ECO2_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef \
                  FLAT_LANE_SPEF_slow=$(ECO2_SIGNOFF_LANE_DIR)/parasitics/slow_1p08V_125C.spef \
                  FLAT_LANE_SPEF_fast=$(ECO2_SIGNOFF_LANE_DIR)/parasitics/fast_1p32V_m40C.spef

eco2-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_STAGE=final FLAT_BUILD=$(ECO2_CHECKS)/flat-timing \
	  FLAT_SIGNOFF_TOP=$(ECO2_SIGNOFF) FLAT_SIGNOFF_LANE=$(ECO2_SIGNOFF_LANE) $(ECO2_FLAT_FILES)

# -----------------------------------------------------------------------------
# Physical checks
# -----------------------------------------------------------------------------
# Channels against the new run's own floorplan, hold-buffer share of both
# levels and the lane's utilization as in release 1.2
eco2-physical-checks:
	$(MAKE) --no-print-directory physical-checks PHYSICAL_LANE_DB=$(ECO2_LANE_DB) PHYSICAL_TOP_DB=$(ECO2_TOP_DB) \
	  PHYSICAL_FLOORPLAN=$(ECO2_TOP_PLAN) PHYSICAL_BUILD=$(ECO2_CHECKS)/physical-checks

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------
# No splice. The chain lengths are held to the stitching logs of the new run
# and of L8, which must both be found.
ECO2_SCANSIM_LOGS = SCANSIM_TOP_LOGS=$(ECO2_TOP_LOGS) SCANSIM_LANE_LOGS=$(ECO2_LANE_LOGS)

eco2-scansim:
	SCANSIM_WORK=$(ECO2_CHECKS)/scansim SCANSIM_NETLISTS=$(ECO2_CHECKS)/scansim \
	  SCANSIM_TOP_ODB=$(ECO2_TOP_DB) SCANSIM_LANE_ODB=$(ECO2_LANE_DB) $(ECO2_SCANSIM_LOGS) \
	  scripts/scansim.sh

# -----------------------------------------------------------------------------
# Four-state outputs
# -----------------------------------------------------------------------------
eco2-xcheck: $(ECO2_DESIGN)
	scripts/xcheck.sh -r $(ECO2_SRC) -d $(ECO2_SRC)/designs/uic_top.json \
	  -b $(ECO2_SRC)/tests/xcheck/uic_xcheck_tb.sv -o $(ECO2_CHECKS)/xcheck

# -----------------------------------------------------------------------------
# Memory BIST on the netlists
# -----------------------------------------------------------------------------
# The patched copy's package, bench and expected results
eco2-mbist-netlist: $(ECO2_DESIGN)
	MBIST_WORK=$(ECO2_CHECKS)/mbist-netlist MBIST_TOP_VIEW=$(ECO2_TOP_DB) MBIST_LANE_VIEW=$(ECO2_LANE_DB) \
	  MBIST_SOURCE=$(ECO2_SRC) scripts/mbist_netlist.sh

# -----------------------------------------------------------------------------
# Own extraction against sign-off's
# -----------------------------------------------------------------------------
# The lane is release 1.2's and is compared there.
$(eval $(call parasitics_rules,eco2-top-parasitics,$(ECO2_TOP_DB),$(ECO2_PARASITICS)))

eco2-spef-compare: eco2-top-parasitics
	$(call spef_compare_run,uic_top:$(ECO2_PARASITICS):$(ECO2_SIGNOFF_RC),$(ECO2_CHECKS)/spef-compare,eco2-spef-compare)

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# The new run places fresh clusters, so both levels are held to the rules of
# release 1.2 without a list of used spares.
eco2-spare-check:
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_LANE_DB=$(ECO2_LANE_DB) SPARE_CHECK_TOP_DB=$(ECO2_TOP_DB) \
	  SPARE_CHECK_BUILD=$(ECO2_CHECKS)/spare-check

# -----------------------------------------------------------------------------
# IR drop of the shift workload
# -----------------------------------------------------------------------------
# The activity comes from a scan shift on ECO 2's netlist, whose lengths are
# checked as in eco2-scansim. The taps are those of ECO 2's sign-off, held to
# the new run's floorplan.
eco2-ir-shift:
	$(ECO2_SCANSIM_LOGS) $(MAKE) --no-print-directory ir-shift IR_TOP_ODB=$(ECO2_TOP_DB) IR_LANE_ODB=$(ECO2_LANE_DB) \
	  IR_ACTIVITY=$(ECO2_CHECKS)/ir-shift/activity IR_WORK=$(ECO2_CHECKS)/ir-shift \
	  IR_SOURCES=$(ECO2_CONFIG) IR_GENERATED=$(ECO2_TOP_TAPS)

# -----------------------------------------------------------------------------
# Release 1.2 untouched
# -----------------------------------------------------------------------------
# The files of eco1-release-check are recorded before ECO 2's top run starts
# and compared again afterwards. The record is written again only when
# release 1.2's final GDS is rebuilt, and the check does not ask for it, so
# that a file changed by ECO 2's build cannot renew its own record. A record
# that is not older than ECO 2's final GDS was not taken before the run and
# fails. The set of stage stamps is compared as well, since a stamp added by
# a run in the wrong folder has no sum to fail.
ECO2_RELEASE_SUMS    = $(ECO2)/release_1_2.sha256
ECO2_RELEASE_RECORD ?= $(ECO2_RELEASE_SUMS)
ECO2_RELEASE_STAMPS  = ls build/uic_top/stamps/*.sha build/uic_lane/stamps/*.sha

$(ECO2_RELEASE_SUMS): $(TOP_FINAL)/6_final.gds build/uic_lane/eco/results/6_final.gds
	@mkdir -p $(ECO2)
	sha256sum $(ECO1_RELEASE_FILES) $$($(ECO2_RELEASE_STAMPS)) > $@

$(ECO2_FINAL)/6_final.gds: | $(ECO2_RELEASE_SUMS)

eco2-release-check:
	@test -s $(ECO2_RELEASE_RECORD) || \
	  { echo "eco2-release-check: FAIL, no record $(ECO2_RELEASE_RECORD) (make eco2-top writes it first)"; exit 1; }
	@recorded=$$(awk '$$2 ~ /\/stamps\// { print $$2 }' $(ECO2_RELEASE_RECORD) | sort); \
	 present=$$($(ECO2_RELEASE_STAMPS) | sort); \
	 if [ "$$recorded" != "$$present" ]; then \
	   echo "eco2-release-check: FAIL, stage stamps added or removed since the record:"; \
	   diff <(echo "$$recorded") <(echo "$$present") | sed -n 's/^[<>] /  /p'; exit 1; \
	 fi
	sha256sum --quiet -c $(ECO2_RELEASE_RECORD)
	@test -f $(ECO2_TOP_GDS) || { echo "eco2-release-check: FAIL, no final GDS $(ECO2_TOP_GDS) of ECO 2's top"; exit 1; }
	@test $(ECO2_TOP_GDS) -nt $(ECO2_RELEASE_RECORD) || \
	  { echo "eco2-release-check: FAIL, $(ECO2_RELEASE_RECORD) is not older than $(ECO2_TOP_GDS)," \
	         "so it was not taken before ECO 2's top run"; exit 1; }
	@echo "eco2-release-check: PASS, $$(wc -l < $(ECO2_RELEASE_RECORD)) files of release 1.2 unchanged since" \
	  "$$(date -r $(ECO2_RELEASE_RECORD) '+%F %T'), before ECO 2's top run"

# A copy of the record with the first sum changed must fail and name its file
ECO2_RELEASE_BAD = $(ECO2_CHECKS)/release-check-bad

eco2-release-check-bad:
	@mkdir -p $(ECO2_RELEASE_BAD)
	awk 'NR == 1 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' \
	  $(ECO2_RELEASE_RECORD) > $(ECO2_RELEASE_BAD)/release_1_2.sha256
	touch -r $(ECO2_RELEASE_RECORD) $(ECO2_RELEASE_BAD)/release_1_2.sha256
	@file=$$(awk 'NR == 1 { print $$2 }' $(ECO2_RELEASE_RECORD)); \
	 $(MAKE) --no-print-directory eco2-release-check ECO2_RELEASE_RECORD=$(ECO2_RELEASE_BAD)/release_1_2.sha256 \
	   > $(ECO2_RELEASE_BAD)/check.log 2>&1; status=$$?; cat $(ECO2_RELEASE_BAD)/check.log; \
	 if [ $$status -ne 0 ] && grep -q "^$$file: FAILED$$" $(ECO2_RELEASE_BAD)/check.log; then \
	   echo "eco2-release-check-bad: PASS, the changed sum of $$file was found"; \
	 else echo "eco2-release-check-bad: FAIL, status $$status with the sum of $$file changed"; exit 1; fi

# -----------------------------------------------------------------------------
# Lane views against the routed lane
# -----------------------------------------------------------------------------
# Release 1.2's check with the slews and loads of ECO 2's top, from the
# database and parasitics that ECO 2's sign-off timed
.PHONY: eco2-lane-view-check

eco2-lane-view-check:
	$(MAKE) --no-print-directory lane-view-check LANE_VIEW_CHECK_TOP_DB=$(ECO2_SIGNOFF_DIR)/layout/final.odb \
	  LANE_VIEW_CHECK_TOP_SPEF_DIR=$(ECO2_SIGNOFF_DIR)/parasitics LANE_VIEW_CHECK_OUT=$(ECO2_CHECKS)/lane-view-check

# -----------------------------------------------------------------------------
# Antennas on the final GDS
# -----------------------------------------------------------------------------
# Sign-off's antenna item reads the database, where the lanes and SRAMs are
# abstracts without their own metal and gates. The kit's antenna deck runs on
# the final GDS with both inside, counting a diffusion only from the layers
# that join it (scripts/antenna_gds.sh). It takes about half an hour.
ECO2_ANTENNA         ?= $(ECO2_CHECKS)/antenna
ECO2_ANTENNA_BAD     ?= $(ECO2_CHECKS)/antenna-bad
ECO2_ANTENNA_THREADS  = 8

eco2-antenna-check:
	scripts/antenna_gds.sh $(ECO2_TOP_GDS) uic_top $(ECO2_ANTENNA) $(ECO2_ANTENNA_THREADS)

# Release 1.2's top, laid out without diodes at the lanes' and SRAMs' pins,
# is the bad input, and must fail on some gate
eco2-antenna-check-bad: top-eco
	@mkdir -p $(ECO2_CHECKS)
	@scripts/antenna_gds.sh $(TOP_FINAL)/6_final.gds uic_top $(ECO2_ANTENNA_BAD) $(ECO2_ANTENNA_THREADS) \
	   | tee $(ECO2_CHECKS)/antenna-bad.txt; \
	 if grep -Eq "^antenna: FAIL, .*, [1-9][0-9]* gates over 10%" $(ECO2_CHECKS)/antenna-bad.txt; then \
	   echo "eco2-antenna-check-bad: PASS, gates over the ratio found on release 1.2's top"; \
	 else echo "eco2-antenna-check-bad: FAIL, no gate over the ratio found on release 1.2's top"; exit 1; fi

# -----------------------------------------------------------------------------
# TopMetal2 space beside wide lines
# -----------------------------------------------------------------------------
# Sign-off's DRC leaves the kit's recommended rules out, among them TM2.bR
# (5 um beside a TopMetal2 line wider than 5 um over a run of more than
# 50 um). Release 1.2's top, whose south strip has its two straps 2 um apart,
# is the bad input.
eco2-tm2-spacing:
	$(PYTHON) scripts/tm2_spacing.py $(ECO2_TOP_GDS) uic_top

eco2-tm2-spacing-bad: top-eco
	@mkdir -p $(ECO2_CHECKS)
	@$(PYTHON) scripts/tm2_spacing.py $(TOP_FINAL)/6_final.gds uic_top | tee $(ECO2_CHECKS)/tm2-spacing-bad.txt; \
	 if grep -q "^tm2-spacing: FAIL, .* [1-9][0-9]* beside a line wider" $(ECO2_CHECKS)/tm2-spacing-bad.txt; then \
	   echo "eco2-tm2-spacing-bad: PASS, TM2.bR found on release 1.2's top"; \
	 else echo "eco2-tm2-spacing-bad: FAIL, TM2.bR not found on release 1.2's top"; exit 1; fi
