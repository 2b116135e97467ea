# -----------------------------------------------------------------------------
# eco1.mk : ECO 1, patched copy, its synthesis and the metal-only change
# -----------------------------------------------------------------------------
ECO1          = build/eco1
ECO1_SRC      = $(ECO1)/src
ECO1_STAGE    = $(ECO1)/stage
ECO1_STAMPS   = $(ECO1)/stamps
ECO1_PATCHES  = eco/eco1/rtl.patch $(filter-out eco/eco1/rtl.patch,$(sort $(wildcard eco/eco1/*.patch)))
ECO1_COPIED   = rtl tb model constraints flow designs scripts tests Makefile
ECO1_DESIGN   = $(ECO1)/uic_top.json
ECO1_SYNTH    = $(ECO1)/synth/uic_top/results/1_synth.v

.PHONY: eco1-src eco1-synth .eco1-always

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------
# Release 1.2's files are copied and patched under build/, so that the
# release's own sources, outputs and stamps stay as they are. The copy is
# written again only when the sources or the patches change in content, and
# its expected bench results come from its own generator and model.
eco1-src: $(ECO1_DESIGN)

$(ECO1_STAMPS)/src.sha: .eco1-always
	@mkdir -p $(ECO1_STAMPS)
	@find $(ECO1_COPIED) -type f | LC_ALL=C sort | xargs sha256sum > $(ECO1_STAMPS)/src.inputs
	@sha256sum $(ECO1_PATCHES) eco/eco1/design_file.py >> $(ECO1_STAMPS)/src.inputs
	@sha256sum < $(ECO1_STAMPS)/src.inputs > $(ECO1_STAMPS)/src.new
	@if cmp -s $(ECO1_STAMPS)/src.new $@; then rm $(ECO1_STAMPS)/src.new; else mv $(ECO1_STAMPS)/src.new $@; fi

$(ECO1_DESIGN): $(ECO1_STAMPS)/src.sha
	rm -rf $(ECO1_STAGE)
	mkdir -p $(ECO1_STAGE) $(ECO1)/synth
	cp -r $(ECO1_COPIED) $(ECO1_STAGE)/
	set -e; for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -d $(ECO1_STAGE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch; \
	done
	cd $(ECO1_STAGE) && $(PYTHON) scripts/gen_vectors.py
	mkdir -p $(ECO1_SRC)
	rsync -rc --delete --exclude /build $(ECO1_STAGE)/ $(ECO1_SRC)/
	ln -sfn ../synth $(ECO1_SRC)/build
	rm -rf $(ECO1_STAGE)
	$(PYTHON) eco/eco1/design_file.py $(ECO1_SRC) $@

# -----------------------------------------------------------------------------
# Synthesis of the copy
# -----------------------------------------------------------------------------
# The frozen synthesis script runs inside the copy, whose build folder is
# build/eco1/synth, and reads the copy's own design file.
eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): .eco1-always $(ECO1_DESIGN)
	$(MAKE) -C $(ECO1_SRC) --no-print-directory top-synth

# -----------------------------------------------------------------------------
# Metal-only change on release 1.2's final top database
# -----------------------------------------------------------------------------
# The start is release 1.2's final top database as make rebuilds it. Its GDS
# must equal release 1.2's, layer by layer, before any edit. The edit session
# connects spares by name query, the routing session routes the nets that the
# edit touched with every other net held, and the splice session puts that
# wiring into the database, which the flow's final report and GDS steps then
# write out as they do for release 1.2's own ECO.
ECO1_START     = build/uic_top/eco/results
ECO1_TOP       = $(ECO1)/top
ECO1_RESULTS   = $(ECO1_TOP)/results
ECO1_REPORTS   = $(ECO1_TOP)/reports
ECO1_DIGEST    = eco/eco1/release_1_2_gds.digest
ECO1_THREADS   = 8
ECO1_SCRIPTS   = eco/eco1/eco1.tcl eco/eco1/route_nets.py eco/eco1/splice_nets.py eco/eco1/cells_compare.py \
                 eco/eco1/eco1_antenna.tcl eco/eco1/eco1_timing.tcl eco/eco1/timing_table.py eco/eco1/eco1_drc.tcl \
                 eco/eco1/wiring_compare.py eco/eco1/gds_digest.py
ECO1_LEFS      = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                 $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                 $(foreach m,$(TOP_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef) \
                 $(LANE_ABSTRACT)/uic_lane.lef
ECO1_TIMING    = ECO1_LIBS_SLOW="$(TOP_LIBS_slow)" ECO1_LIBS_FAST="$(TOP_LIBS_fast)"
ECO1_ORFS      = $(TOP_ROUTE_ORFS) RESULTS_DIR=$(ECO1_RESULTS) LOG_DIR=$(ECO1_TOP)/logs \
                 REPORTS_DIR=$(ECO1_REPORTS) OBJECTS_DIR=$(ECO1_TOP)/objects

.PHONY: eco1-top eco1-digest

eco1-top: $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.sdc: \
  $(ECO1_RESULTS)/6_final.gds ;

$(ECO1_STAMPS)/top.sha: .eco1-always $(ECO1_START)/6_final.gds $(ECO1)/release_1_2.sha256
	@mkdir -p $(ECO1_STAMPS)
	@sha256sum $(addprefix $(ECO1_START)/,6_final.odb 6_final.def 6_final.sdc) $(ECO1_SCRIPTS) $(ECO1_DIGEST) \
	  $(TOP_LIBS_slow) $(TOP_LIBS_fast) $(ECO1_LEFS) $(TOP_CONFIG) $(PARASITICS_TOOLS) constraints/uic_top_*.sdc \
	  constraints/uic_top_common.tcl flow/uic_top/fastroute.tcl > $(ECO1_STAMPS)/top.inputs
	@{ cat $(ECO1_STAMPS)/top.inputs; echo "$(ECO1_THREADS)"; } | sha256sum > $(ECO1_STAMPS)/top.new
	@if cmp -s $(ECO1_STAMPS)/top.new $@; then rm $(ECO1_STAMPS)/top.new; else mv $(ECO1_STAMPS)/top.new $@; fi

$(ECO1_RESULTS)/6_final.gds: $(ECO1_STAMPS)/top.sha
	rm -rf $(ECO1_TOP)
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_TOP)/logs
	set -o pipefail; $(PYTHON) eco/eco1/gds_digest.py $(ECO1_START)/6_final.gds --compare $(ECO1_DIGEST) \
	  | tee $(ECO1_REPORTS)/start_digest.txt
	$(call extract_corners,$(ECO1_START)/6_final.odb,$(ECO1_TOP)/start_parasitics)
	set -o pipefail; \
	ECO1_START_DB=$(ECO1_START)/6_final.odb ECO1_PARASITICS=$(ECO1_TOP)/start_parasitics $(ECO1_TIMING) \
	ECO1_EDIT=$(ECO1_TOP)/edit ECO1_REPORTS=$(ECO1_REPORTS) \
	  openroad -no_init -no_splash -threads $(ECO1_THREADS) -exit eco/eco1/eco1.tcl 2>&1 | tee $(ECO1_TOP)/logs/edit.log
	set -o pipefail; for round in 1 2 3 4; do \
	  ROUTE_LEFS="$(ECO1_LEFS)" ROUTE_DEF=$(ECO1_TOP)/edit.def ROUTE_NETS=$(ECO1_REPORTS)/eco1_nets.txt \
	  ROUTE_FASTROUTE=flow/uic_top/fastroute.tcl ROUTE_DRC=$(ECO1_REPORTS)/route_drc.rpt \
	  ROUTE_OUT=$(ECO1_TOP)/wiring.json ROUTE_THREADS=$(ECO1_THREADS) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	    openroad -python -no_splash -exit eco/eco1/route_nets.py 2>&1 | tee $(ECO1_TOP)/logs/route_$$round.log || exit 1; \
	  $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["neighbours"]))' \
	    $(ECO1_TOP)/wiring.json | sed '/^$$/d' > $(ECO1_TOP)/neighbours.txt; \
	  if [ -s $(ECO1_TOP)/neighbours.txt ]; then \
	    cat $(ECO1_TOP)/neighbours.txt >> $(ECO1_REPORTS)/eco1_nets.txt; \
	    echo "eco1: round $$round, held nets in routing violations, routed again: $$(cat $(ECO1_TOP)/neighbours.txt)"; \
	    continue; \
	  fi; \
	  SPLICE_DB=$(ECO1_TOP)/edit.odb SPLICE_WIRING=$(ECO1_TOP)/wiring.json SPLICE_OUT=$(ECO1_RESULTS)/6_1_fill.odb \
	    openroad -python -no_splash -exit eco/eco1/splice_nets.py 2>&1 | tee $(ECO1_TOP)/logs/splice_$$round.log || exit 1; \
	  ECO1_DB=$(ECO1_RESULTS)/6_1_fill.odb ECO1_REPORTS=$(ECO1_REPORTS) \
	    openroad -no_init -no_splash -threads $(ECO1_THREADS) -exit eco/eco1/eco1_drc.tcl 2>&1 \
	    | tee $(ECO1_TOP)/logs/drc_$$round.log && break; \
	  [ -s $(ECO1_REPORTS)/eco1_drc_neighbours.txt ] || exit 1; \
	  cat $(ECO1_REPORTS)/eco1_drc_neighbours.txt >> $(ECO1_REPORTS)/eco1_nets.txt; \
	  echo "eco1: round $$round, held nets in markers of the check, routed again: $$(cat $(ECO1_REPORTS)/eco1_drc_neighbours.txt)"; \
	  rm $(ECO1_RESULTS)/6_1_fill.odb; \
	done; \
	test -f $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_START)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_START)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_ORFS) do-6_report do-gds
	@$(PYTHON) eco/eco1/gds_digest.py $(ECO1_RESULTS)/6_final.gds --compare $(ECO1_DIGEST) \
	  > $(ECO1_REPORTS)/masks.txt; status=$$?; grep differs $(ECO1_REPORTS)/masks.txt | cut -d' ' -f2 \
	  | tr '\n' ' ' | sed 's/^/eco1: layers changed against release 1.2: /'; echo; [ $$status -le 1 ]
	set -o pipefail; $(PYTHON) eco/eco1/wiring_compare.py $(ECO1_START)/6_final.def $(ECO1_RESULTS)/6_final.def \
	  --listed $(ECO1_REPORTS)/eco1_nets.txt --clock $$(cat $(ECO1_REPORTS)/eco1_clock.txt) \
	  | tee $(ECO1_REPORTS)/wiring_compare.txt
	$(call extract_corners,$(ECO1_RESULTS)/6_final.odb,$(ECO1_TOP)/parasitics)
	CELLS_START=$(ECO1_START)/6_final.odb CELLS_FINAL=$(ECO1_RESULTS)/6_final.odb CELLS_NETS=$(ECO1_REPORTS)/eco1_nets.txt \
	  openroad -python -no_splash -exit eco/eco1/cells_compare.py 2>&1 | tee $(ECO1_REPORTS)/cells_compare.txt; \
	  test $${PIPESTATUS[0]} -eq 0
	set -o pipefail; ECO1_DB=$(ECO1_RESULTS)/6_final.odb ECO1_REPORTS=$(ECO1_REPORTS) \
	  openroad -no_init -no_splash -exit eco/eco1/eco1_antenna.tcl 2>&1 | tee $(ECO1_TOP)/logs/antenna.log
	$(call extract_corners,$(ECO1_RESULTS)/6_final.odb,$(ECO1_TOP)/parasitics)
	set -e; for run in start:$(ECO1_START)/6_final.odb:$(ECO1_TOP)/start_parasitics \
	                  final:$(ECO1_RESULTS)/6_final.odb:$(ECO1_TOP)/parasitics; do \
	  IFS=: read side database parasitics <<< "$$run"; \
	  for check in shift:fast capture:fast func:slow; do \
	    mode=$${check%%:*}; corner=$${check#*:}; \
	    if [ $$corner = fast ]; then libs="$(TOP_LIBS_fast)"; spef=fast_1p32V_m40C; \
	    else libs="$(TOP_LIBS_slow)"; spef=slow_1p08V_125C; fi; \
	    ECO1_SIDE=$$side ECO1_MODE=$$mode ECO1_CORNER=$$corner ECO1_DB=$$database ECO1_SPEF=$$parasitics/$$spef.spef \
	    ECO1_LIBS="$$libs" ECO1_REPORTS=$(ECO1_REPORTS) \
	      openroad -no_init -no_splash -threads $(ECO1_THREADS) -exit eco/eco1/eco1_timing.tcl \
	      > $(ECO1_TOP)/logs/timing_$${side}_$${mode}.log 2>&1; \
	  done; \
	done
	$(PYTHON) eco/eco1/timing_table.py $(ECO1_REPORTS) | tee $(ECO1_REPORTS)/timing.txt; test $${PIPESTATUS[0]} -eq 0

# The digest of release 1.2's GDS, written again only by hand, with the
# commit that built it
eco1-digest:
	$(PYTHON) eco/eco1/gds_digest.py $(ECO1_START)/6_final.gds --write $(ECO1_DIGEST) \
	  --note "$(ECO1_DIGEST_NOTE)"

# -----------------------------------------------------------------------------
# Function and sign-off of ECO 1
# -----------------------------------------------------------------------------
# The bench, mutants and coverage run on the patched copy, in CI as well.
.PHONY: bench-eco1 early-eco1 signoff-eco1

# ECO 1's own checks and hand-off, run by make signoff after every sign-off
SIGNOFF_OWN_ECO1 = eco1-own eco1-handoff-checks

bench-eco1: $(ECO1_DESIGN)
	signoff run signoff/uic_top_eco1.toml --only lock,design,bench,mutants,coverage --out build/signoff/uic_top_eco1.bench

early-eco1: $(ECO1_SYNTH)
	signoff run signoff/uic_top_eco1.toml --early $(ECO1_SYNTH) --out build/signoff/uic_top_eco1.early

# Like the top's, ECO 1's sign-off reads the lane's verdict and layout, so it
# waits for the lane's run and is not run when that run could not finish.
signoff-eco1: eco1-top eco1-synth signoff-lane
	mkdir -p build/signoff
	rm -f build/signoff/eco1.rc
	@code=$$(cat build/signoff/lane.rc 2>/dev/null); \
	 if { [ "$$code" != 0 ] && [ "$$code" != 1 ]; } || [ ! -f build/signoff/uic_lane/report.json ]; then \
	   echo "signoff-eco1: the lane's sign-off did not finish (exit code $${code:-missing}), ECO 1's is not run"; \
	   exit 1; \
	 fi
	signoff run signoff/uic_top_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); echo $$? > build/signoff/eco1.rc
	$(MAKE) --no-print-directory eco1-release-check || echo 1 > build/signoff/eco1.rc

# -----------------------------------------------------------------------------
# Release 1.2 untouched
# -----------------------------------------------------------------------------
# Release 1.2's synthesis, final databases and stage stamps are recorded once
# its top is built and compared again after ECO 1's synthesis and ECO, which
# must have written nothing of release 1.2's.
ECO1_RELEASE_FILES = build/uic_top/results/1_synth.v $(addprefix $(TOP_FINAL)/,6_final.odb 6_final.gds 6_final.v 6_final.def) \
                     $(addprefix build/uic_lane/eco/results/,6_final.odb 6_final.gds 6_final.v)

.PHONY: eco1-release-check

$(ECO1)/release_1_2.sha256: $(TOP_FINAL)/6_final.gds build/uic_lane/eco/results/6_final.gds
	@mkdir -p $(ECO1)
	sha256sum $(ECO1_RELEASE_FILES) $$(ls build/uic_top/stamps/*.sha build/uic_lane/stamps/*.sha) > $@

eco1-release-check: $(ECO1)/release_1_2.sha256
	@sha256sum --quiet -c $< && echo "eco1-release-check: PASS, $$(wc -l < $<) files of release 1.2 unchanged"

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
# The routed top as in release 1.2's pictures. The change's wires are too
# few to see at this scale, so the picture shows that nothing else moved.
.PHONY: eco1-pictures

eco1-pictures:
	@mkdir -p $(PICTURES)
	$(call picture,$(ECO1_RESULTS)/6_final.def,uic_top_eco1_routed,-rd levels=1)

# -----------------------------------------------------------------------------
# Bad input of the start comparison
# -----------------------------------------------------------------------------
# A copy of release 1.2's GDS with one Metal3 rectangle added to the top cell
# must fail the comparison and name the layer.
.PHONY: eco1-digest-bad

eco1-digest-bad:
	@mkdir -p $(ECO1)/digest-bad
	$(PYTHON) -c "import klayout.db as k; l = k.Layout(); l.read('$(ECO1_START)/6_final.gds'); \
	  l.top_cell().shapes(l.layer(30, 0)).insert(k.Box(100000, 100000, 101000, 101000)); \
	  l.write('$(ECO1)/digest-bad/6_final.gds')"
	@$(PYTHON) eco/eco1/gds_digest.py $(ECO1)/digest-bad/6_final.gds --compare $(ECO1_DIGEST) \
	  > $(ECO1)/digest-bad/compare.txt; status=$$?; cat $(ECO1)/digest-bad/compare.txt; \
	 if [ $$status -eq 1 ] && grep -q '^gds_digest: 30/0 differs' $(ECO1)/digest-bad/compare.txt; then \
	   echo "eco1-digest-bad: PASS, the added Metal3 shape was found"; \
	 else echo "eco1-digest-bad: FAIL, comparison returned $$status"; exit 1; fi

# Bench against the first draft of the hold
include eco/eco1/bench.mk

# Release 1.2's own checks on ECO 1
include eco/eco1/checks.mk

# Timing models, abstract, pin order and hand-off of release 1.2.1
include eco/eco1/handoff.mk
