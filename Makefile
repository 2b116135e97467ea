# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off entry points
# -----------------------------------------------------------------------------
SHELL        := /bin/bash
export TMPDIR := /tmp
PYTHON       ?= python3
NUM_CORES    ?= 4

.PHONY: all test vectors vectors-check bench bench-lane bench-top early signoff clean

all: test

# Expected results from the reference model
vectors:
	$(PYTHON) scripts/gen_vectors.py

# Function: lock, design, testbench, mutants and coverage (from RTL freeze on)
bench: bench-lane bench-top

bench-lane: vectors-check
	signoff run signoff/uic_lane.toml --only lock,design,bench,mutants,coverage --out build/signoff/uic_lane.bench

bench-top: vectors-check
	signoff run signoff/uic_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/uic_top.bench

# Constraints and taps before routing
early: lane-place top-synth
	signoff run signoff/uic_lane.toml --early build/uic_lane/results/3_place.odb --out build/signoff/uic_lane.early
	signoff run signoff/uic_top.toml --early build/uic_top/results/1_synth.v --out build/signoff/uic_top.early

# Committed expected results equal the generator's
vectors-check:
	$(PYTHON) scripts/gen_vectors.py
	git diff --exit-code --stat tests/cases

# The test command of the README; make -j4 runs the benches beside the flow
test: vectors-check bench bench-eco2 early early-eco2 check-floorplan xcheck xcheck-bad eco2-reset-check eco2-reset-check-bad

# Every level to GDS, the sign-off command on each, then the project's own
# checks. Hours of work, outside CI; a failure here is the next job. The top
# is ECO 2's run of the patched copy, and its frozen start is release 1.2's
# final top, which is built by its own flow. The lane is release 1.2's, and
# its hand-off views are written by make lane-views.
SIGNOFF_OWN   =
SIGNOFF_CORES ?= 6

# Each part keeps its exit code and runs on when another fails, so that with
# make -j3 the lane is signed off beside the top's flows. A missing code
# fails. The top's sign-off reads the lane's verdict and layout from the
# lane's sign-off folder, so it starts only once the lane's run has ended,
# and not at all when that run could not finish. The own checks and the
# hand-off read both runs' output and come last.
.PHONY: signoff-lane signoff-top signoff-own

signoff: signoff-lane signoff-eco2 signoff-own
	@status=0; \
	for part in lane eco2 own; do \
	  code=$$(cat build/signoff/$$part.rc 2>/dev/null); \
	  echo "make signoff, $$part: exit code $${code:-missing}"; \
	  [ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status

signoff-lane: lane-eco
	mkdir -p build/signoff
	rm -f build/signoff/lane.rc
	signoff run signoff/uic_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); echo $$? > build/signoff/lane.rc

# Release 1.2's top, run by hand at release 1.2's commits
signoff-top: top-eco signoff-lane
	mkdir -p build/signoff
	rm -f build/signoff/top.rc
	@code=$$(cat build/signoff/lane.rc 2>/dev/null); \
	 if { [ "$$code" != 0 ] && [ "$$code" != 1 ]; } || [ ! -f build/signoff/uic_lane/report.json ]; then \
	   echo "signoff-top: the lane's sign-off did not finish (exit code $${code:-missing}), the top's is not run"; \
	   exit 1; \
	 fi
	signoff run signoff/uic_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); echo $$? > build/signoff/top.rc

signoff-own: signoff-lane signoff-eco2 lane-views
	mkdir -p build/signoff
	rm -f build/signoff/own.rc
	$(MAKE) -j3 -k $(SIGNOFF_OWN) $(SIGNOFF_OWN_ECO2); echo $$? > build/signoff/own.rc

include flow/uic_lane/lane.mk
include scripts/parasitics.mk
include flow/uic_top/top.mk
include scripts/checks.mk
include scripts/scansim.mk
include scripts/physical.mk
include scripts/flat.mk
include scripts/ir.mk
include scripts/mbist.mk
include scripts/handoff.mk
include scripts/view.mk
include scripts/abstract.mk
include scripts/model.mk
include scripts/spare.mk

# ECO 1 on release 1.2 and ECO 2 on top of it; a patched copy has no eco folder
-include eco/eco1/eco1.mk
-include eco/eco2/eco2.mk

# The hand-off views first, then the checks that read them. The full
# hand-off empties its folder, so nothing else may write there meanwhile.
.PHONY: handoff-checks

handoff-checks:
	$(MAKE) handoff
	$(MAKE) -k pin-order abstract-check model-check

clean:
	rm -rf build/*
