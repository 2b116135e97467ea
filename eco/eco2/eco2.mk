# -----------------------------------------------------------------------------
# eco2.mk : ECO 2, patched copy and a new run of the top
# -----------------------------------------------------------------------------
ECO2          = build/eco2
ECO2_SRC      = $(ECO2)/src
ECO2_STAGE    = $(ECO2)/stage
ECO2_STAMPS   = $(ECO2)/stamps
ECO2_WORK     = $(ECO2)/work
ECO2_PATCHES  = $(ECO1_PATCHES) eco/eco2/rtl.patch \
                $(filter-out eco/eco2/rtl.patch,$(sort $(wildcard eco/eco2/*.patch)))
ECO2_COPIED   = rtl tb model constraints flow designs scripts tests Makefile
ECO2_DESIGN   = $(ECO2)/uic_top.json
ECO2_SYNTH    = $(ECO2_WORK)/uic_top/results/1_synth.v
ECO2_FINAL    = $(ECO2_WORK)/uic_top/eco/results

.PHONY: eco2-src eco2-synth eco2-lane eco2-top .eco2-always

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------
# Release 1.2's files with ECO 1's patches and then ECO 2's, copied and
# patched under build/ so that release 1.2's sources, outputs and stamps stay
# as they are. The copy is written again only when the sources or the patches
# change in content. Its expected bench results come from its own generator
# and model.
eco2-src: $(ECO2_DESIGN)

$(ECO2_STAMPS)/src.sha: .eco2-always
	@mkdir -p $(ECO2_STAMPS)
	@find $(ECO2_COPIED) -type f | LC_ALL=C sort | xargs sha256sum > $(ECO2_STAMPS)/src.inputs
	@sha256sum $(ECO2_PATCHES) eco/eco1/design_file.py >> $(ECO2_STAMPS)/src.inputs
	@sha256sum < $(ECO2_STAMPS)/src.inputs > $(ECO2_STAMPS)/src.new
	@if cmp -s $(ECO2_STAMPS)/src.new $@; then rm $(ECO2_STAMPS)/src.new; else mv $(ECO2_STAMPS)/src.new $@; fi

$(ECO2_DESIGN): $(ECO2_STAMPS)/src.sha
	rm -rf $(ECO2_STAGE)
	mkdir -p $(ECO2_STAGE) $(ECO2_WORK)
	cp -r $(ECO2_COPIED) $(ECO2_STAGE)/
	set -e; for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch -d $(ECO2_STAGE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch; \
	done
	cd $(ECO2_STAGE) && $(PYTHON) scripts/gen_vectors.py
	mkdir -p $(ECO2_SRC)
	rsync -rc --delete --exclude /build $(ECO2_STAGE)/ $(ECO2_SRC)/
	ln -sfn ../work $(ECO2_SRC)/build
	rm -rf $(ECO2_STAGE)
	$(PYTHON) eco/eco1/design_file.py $(ECO2_SRC) $@

# -----------------------------------------------------------------------------
# Lane views for the copy
# -----------------------------------------------------------------------------
# The lane is release 1.2's (run L8). The copy's flow reads its database,
# parasitics, plan and views from its own build folder, so they are copied
# there by content. The copy's own rules would build the lane again from the
# patched package, so every lane file that the top's rules name is marked
# old for the copy's make.
ECO2_LANE_FILES = eco/results/6_final.odb eco/results/6_final.gds eco/results/6_final.v eco/results/6_final.sdc \
                  abstract/uic_lane.lef abstract/uic_lane_slow.lib abstract/uic_lane_fast.lib abstract/uic_lane_typ.lib \
                  parasitics/slow_1p08V_125C.spef parasitics/fast_1p32V_m40C.spef parasitics/typ_1p20V_25C.spef \
                  floorplan/floorplan.json floorplan/floorplan.tcl
ECO2_LANE_OLD   = $(foreach file,$(ECO2_LANE_FILES),-o build/uic_lane/$(file))

eco2-lane: $(ECO2_DESIGN) build/uic_lane/eco/results/6_final.gds $(LANE_ABSTRACT)/uic_lane.lef lane-parasitics
	@mkdir -p $(ECO2_WORK)/uic_lane
	cd build/uic_lane && rsync -Rc $(ECO2_LANE_FILES) $(CURDIR)/$(ECO2_WORK)/uic_lane/

# -----------------------------------------------------------------------------
# Synthesis and layout of the copy
# -----------------------------------------------------------------------------
# The frozen flow runs inside the copy, whose build folder is build/eco2/work,
# at the thread counts of release 1.2.
eco2-synth: $(ECO2_SYNTH)

$(ECO2_SYNTH): .eco2-always $(ECO2_DESIGN)
	$(MAKE) -C $(ECO2_SRC) --no-print-directory top-synth

eco2-top: $(ECO2_FINAL)/6_final.gds

$(ECO2_FINAL)/6_final.odb $(ECO2_FINAL)/6_final.v $(ECO2_FINAL)/6_final.sdc $(ECO2_FINAL)/6_final.spef: \
  $(ECO2_FINAL)/6_final.gds ;

$(ECO2_FINAL)/6_final.gds: .eco2-always eco2-lane
	$(MAKE) -C $(ECO2_SRC) --no-print-directory $(ECO2_LANE_OLD) top-eco

# -----------------------------------------------------------------------------
# Function and sign-off of ECO 2
# -----------------------------------------------------------------------------
# The bench, mutants and coverage run on the patched copy, in CI as well.
.PHONY: bench-eco2 early-eco2

bench-eco2: $(ECO2_DESIGN)
	signoff run signoff/uic_top_eco2.toml --only lock,design,bench,mutants,coverage --out build/signoff/uic_top_eco2.bench

early-eco2: $(ECO2_SYNTH)
	signoff run signoff/uic_top_eco2.toml --early $(ECO2_SYNTH) --out build/signoff/uic_top_eco2.early

# The frozen start is release 1.2's final top database with the south strip's
# VSS strap moved for TM2.bR by the copy's own script, which the copy's grid
# runs too.
ECO2_FROZEN_START = $(ECO2)/frozen_start.odb

$(ECO2_FROZEN_START): $(TOP_FINAL)/6_final.odb eco/eco2/frozen_start.tcl $(ECO2_DESIGN)
	set -o pipefail; \
	FROZEN_DB=$(TOP_FINAL)/6_final.odb FROZEN_SPACING=$(ECO2_SRC)/flow/uic_top/tm2_spacing.tcl FROZEN_OUT=$@ \
	  openroad -no_init -no_splash -exit eco/eco2/frozen_start.tcl 2>&1 | tee $(ECO2)/frozen_start.log
	grep -q "^TopMetal2 rows moved: 1," $(ECO2)/frozen_start.log

# Like the top's, ECO 2's sign-off reads the lane's verdict and layout, so it
# waits for the lane's run and is not run when that run could not finish.
.PHONY: signoff-eco2

signoff-eco2: eco2-top eco2-synth top-eco $(ECO2_FROZEN_START) signoff-lane
	mkdir -p build/signoff
	rm -f build/signoff/eco2.rc
	@code=$$(cat build/signoff/lane.rc 2>/dev/null); \
	 if { [ "$$code" != 0 ] && [ "$$code" != 1 ]; } || [ ! -f build/signoff/uic_lane/report.json ]; then \
	   echo "signoff-eco2: the lane's sign-off did not finish (exit code $${code:-missing}), ECO 2's is not run"; \
	   exit 1; \
	 fi
	signoff run signoff/uic_top_eco2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); echo $$? > build/signoff/eco2.rc

# Reset crossing check of ECO 2
include eco/eco2/checks.mk

# Bench against release 1.2's refresh count
include eco/eco2/bench.mk

# Release 1.2's own checks on ECO 2
include eco/eco2/own.mk

# Timing models, abstract, pin order and hand-off of ECO 2's top
include eco/eco2/handoff.mk

# ECO 2's own checks and hand-off, run by make signoff after every sign-off
SIGNOFF_OWN_ECO2 = eco2-own eco2-handoff-checks
