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

# Timing models, abstract, pin order and hand-off of release 1.2.1
include eco/eco1/handoff.mk
