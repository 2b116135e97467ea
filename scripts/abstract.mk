# -----------------------------------------------------------------------------
# abstract.mk : LEF abstract of the top and its check
# -----------------------------------------------------------------------------
# The abstract is written from the database that the top's sign-off
# configuration names. ABSTRACT_STAGE=floorplan reads the floorplan database
# instead, which carries the same outline, pins and taps. The final GDS must
# be newer than the final database, which shows that the ECO has finished.
PYTHON         ?= python3
ABSTRACT_STAGE ?= final

ABSTRACT_FINAL  = $(shell $(PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); \
                    from handoff import final_file; print(final_file("uic_top", "$(1)"))')

ifeq ($(ABSTRACT_STAGE),final)
ABSTRACT_DB    ?= $(call ABSTRACT_FINAL,odb)
ABSTRACT_GDS   ?= $(call ABSTRACT_FINAL,gds)
ABSTRACT_OUT   ?= build/handoff-abstract
else
ABSTRACT_DB    ?= build/uic_top/results/2_floorplan.odb
ABSTRACT_OUT   ?= build/handoff-abstract-dev
endif

ABSTRACT_LEF      = $(ABSTRACT_OUT)/uic_top.lef
ABSTRACT_CHECKED ?= $(HANDOFF_OUT)/uic_top.lef
ABSTRACT_BAD      = $(ABSTRACT_OUT)/bad
ABSTRACT_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ABSTRACT_CONFIG   = signoff/uic_top.toml

ABSTRACT_TAPS = $(shell $(PYTHON) -c 'import tomllib; \
  sources = tomllib.load(open("$(ABSTRACT_CONFIG)", "rb"))["power"]["sources"]; \
  print(" ".join(f"{net} {layer} {x} {y}" for net, points in sources.items() for layer, x, y in points))')

ABSTRACT_CHECK = $(PYTHON) scripts/abstract_check.py --db $(ABSTRACT_DB) --tech-lef $(ABSTRACT_TECH_LEF) \
                   --config $(ABSTRACT_CONFIG)

.PHONY: top-abstract abstract-check abstract-check-bad

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
top-abstract:
	@test -f "$(ABSTRACT_DB)" || { echo "top-abstract: ERROR, no database $(ABSTRACT_DB)"; exit 2; }
	@test -z "$(ABSTRACT_GDS)" || test "$(ABSTRACT_GDS)" -nt "$(ABSTRACT_DB)" || \
	  { echo "top-abstract: ERROR, $(ABSTRACT_GDS) is not newer than $(ABSTRACT_DB), the ECO has not finished"; exit 2; }
	@test -n "$(ABSTRACT_TAPS)" || { echo "top-abstract: ERROR, no feed points in $(ABSTRACT_CONFIG)"; exit 2; }
	mkdir -p $(ABSTRACT_OUT)
	set -o pipefail; ABSTRACT_DB=$(ABSTRACT_DB) ABSTRACT_LEF=$(ABSTRACT_LEF) ABSTRACT_TAPS="$(ABSTRACT_TAPS)" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/top_abstract.tcl 2>&1 | tee $(ABSTRACT_OUT)/top_abstract.log
	@test -s $(ABSTRACT_LEF)

# -----------------------------------------------------------------------------
# Outline and pins against the database
# -----------------------------------------------------------------------------
# The abstract checked is the hand-off's own, so make handoff comes first
abstract-check:
	@test -f $(ABSTRACT_CHECKED) || { echo "abstract-check: ERROR, no abstract $(ABSTRACT_CHECKED) (make handoff)"; exit 2; }
	@mkdir -p $(ABSTRACT_OUT)
	set -o pipefail; $(ABSTRACT_CHECK) $(ABSTRACT_CHECKED) --out $(ABSTRACT_OUT)/check \
	  | tee $(ABSTRACT_OUT)/abstract_check.log

# -----------------------------------------------------------------------------
# Same check on a copy with one pin moved and one deleted
# -----------------------------------------------------------------------------
# The moved pin goes one track along its edge, the pitch of its layer in the
# technology LEF. The check must fail with status 1 and name both pins. A
# copy that cannot be read exits with 2 and does not count.
ABSTRACT_MOVE   = cln_valid_2
ABSTRACT_DELETE = tdo

ABSTRACT_PIN_LAYER = $$1 == "PIN" && $$2 == pin { inside = 1 } inside && $$1 == "LAYER" { print $$2; exit }
ABSTRACT_TRACK     = $$1 == "LAYER" && NF == 2 { inside = ($$2 == layer) } $$1 == "END" && $$2 == layer { inside = 0 } \
  inside && $$1 == "DIRECTION" { direction = $$2 } inside && $$1 == "PITCH" { pitch = $$2 } \
  END { print direction, pitch }
ABSTRACT_EDIT      = $$1 == "PIN" && $$2 == drop { skip = 1 } skip { if ($$1 == "END" && $$2 == drop) skip = 0; next } \
  $$1 == "PIN" && $$2 == move { inside = 1 } $$1 == "END" && $$2 == move { inside = 0 } \
  inside && $$1 == "RECT" { \
    if (direction == "HORIZONTAL") { $$3 += pitch; $$5 += pitch } else { $$2 += pitch; $$4 += pitch } \
    printf "        RECT %.3f %.3f %.3f %.3f ;\n", $$2, $$3, $$4, $$5; next } { print }

abstract-check-bad:
	@test -f $(ABSTRACT_CHECKED) || { echo "abstract-check-bad: ERROR, no abstract $(ABSTRACT_CHECKED) (make handoff)"; exit 2; }
	@mkdir -p $(ABSTRACT_BAD)
	@layer=$$(awk -v pin='$(ABSTRACT_MOVE)' '$(ABSTRACT_PIN_LAYER)' $(ABSTRACT_CHECKED)); \
	 read direction pitch <<< "$$(awk -v layer="$$layer" '$(ABSTRACT_TRACK)' $(ABSTRACT_TECH_LEF))"; \
	 if [ -z "$$layer" ] || [ -z "$$pitch" ]; then \
	   echo "abstract-check-bad: FAIL, no layer or pitch for $(ABSTRACT_MOVE)"; exit 1; fi; \
	 echo "abstract-check-bad: $(ABSTRACT_MOVE) moved $$pitch um on $$layer ($$direction), $(ABSTRACT_DELETE) deleted"; \
	 awk -v move='$(ABSTRACT_MOVE)' -v drop='$(ABSTRACT_DELETE)' -v direction="$$direction" -v pitch="$$pitch" \
	   '$(ABSTRACT_EDIT)' $(ABSTRACT_CHECKED) > $(ABSTRACT_BAD)/uic_top.lef
	@$(ABSTRACT_CHECK) $(ABSTRACT_BAD)/uic_top.lef --out $(ABSTRACT_BAD)/check > $(ABSTRACT_BAD)/abstract_check.log; \
	 status=$$?; cat $(ABSTRACT_BAD)/abstract_check.log; \
	 if [ $$status -eq 1 ] && grep -q '^pin $(ABSTRACT_MOVE): ' $(ABSTRACT_BAD)/abstract_check.log \
	      && grep -q '^pin $(ABSTRACT_DELETE): ' $(ABSTRACT_BAD)/abstract_check.log; then \
	   echo "abstract-check-bad: PASS, the moved and the deleted pin were found"; \
	 else echo "abstract-check-bad: FAIL, check returned $$status on the edited copy"; exit 1; fi

# -----------------------------------------------------------------------------
# Outline, pins and taps against an earlier release's abstract
# -----------------------------------------------------------------------------
# make abstract-compare ABSTRACT_REFERENCE=FILE, the uic_top.lef of the release
# that the chip was wired to. The bad case moves one pin a track and shortens
# one tap shape in a copy of that abstract, and the comparison must name both.
.PHONY: abstract-compare abstract-compare-bad

abstract-compare:
	@test -n "$(ABSTRACT_REFERENCE)" || { echo "abstract-compare: ERROR, set ABSTRACT_REFERENCE"; exit 2; }
	$(PYTHON) scripts/abstract_compare.py $(ABSTRACT_REFERENCE) $(ABSTRACT_CHECKED)

abstract-compare-bad:
	@test -n "$(ABSTRACT_REFERENCE)" || { echo "abstract-compare-bad: ERROR, set ABSTRACT_REFERENCE"; exit 2; }
	@mkdir -p $(ABSTRACT_BAD)
	sed -e '/^  PIN cln_valid_2$$/,/^  END cln_valid_2$$/s/RECT \(.*\) \([0-9.]*\) \(.*\) \([0-9.]*\) ;/RECT \1 X\2 \3 X\4 ;/' \
	    $(ABSTRACT_REFERENCE) | $(PYTHON) -c 'import re, sys; \
	    text = re.sub(r"X([0-9.]+)", lambda m: f"{float(m.group(1)) + 0.42:.3f}", sys.stdin.read()); \
	    text = re.sub(r"(PIN VDD.*?RECT [0-9.]+ [0-9.]+ [0-9.]+ )([0-9.]+)", lambda m: m.group(1) + f"{float(m.group(2)) - 1:.3f}", text, count=1, flags=re.S); \
	    sys.stdout.write(text)' > $(ABSTRACT_BAD)/uic_top_compare.lef
	@$(PYTHON) scripts/abstract_compare.py $(ABSTRACT_REFERENCE) $(ABSTRACT_BAD)/uic_top_compare.lef \
	   > $(ABSTRACT_BAD)/compare.log; status=$$?; cat $(ABSTRACT_BAD)/compare.log; \
	 if [ $$status -eq 1 ] && grep -q "pin cln_valid_2 differs" $(ABSTRACT_BAD)/compare.log \
	      && grep -q "pin VDD differs" $(ABSTRACT_BAD)/compare.log; then \
	   echo "abstract-compare-bad: PASS, the moved pin and the shortened tap were found"; \
	 else echo "abstract-compare-bad: FAIL, status $$status"; exit 1; fi

# -----------------------------------------------------------------------------
# Outline and pins of the lane against an earlier release's lane abstract
# -----------------------------------------------------------------------------
# make lane-pin-compare LANE_PIN_REFERENCE=FILE, the uic_lane.lef of the
# release whose pins the top was built on. The bad case moves one pin of a
# copy of that abstract by one track of its layer, and the comparison must
# end with status 1 and name that pin.
LANE_PIN_CHECKED ?= $(HANDOFF_OUT)/uic_lane.lef
LANE_PIN_OUT     ?= build/lane-pin-compare
LANE_PIN_MOVE     = cln_data[5]
LANE_PIN_COMPARE  = $(PYTHON) scripts/abstract_compare.py --cell uic_lane

.PHONY: lane-pin-compare lane-pin-compare-bad

lane-pin-compare:
	@test -n "$(LANE_PIN_REFERENCE)" || { echo "lane-pin-compare: ERROR, set LANE_PIN_REFERENCE"; exit 2; }
	@test -f $(LANE_PIN_CHECKED) || { echo "lane-pin-compare: ERROR, no abstract $(LANE_PIN_CHECKED) (make handoff)"; exit 2; }
	$(LANE_PIN_COMPARE) $(LANE_PIN_REFERENCE) $(LANE_PIN_CHECKED)

lane-pin-compare-bad:
	@test -n "$(LANE_PIN_REFERENCE)" || { echo "lane-pin-compare-bad: ERROR, set LANE_PIN_REFERENCE"; exit 2; }
	@mkdir -p $(LANE_PIN_OUT)
	@layer=$$(awk -v pin='$(LANE_PIN_MOVE)' '$(ABSTRACT_PIN_LAYER)' $(LANE_PIN_REFERENCE)); \
	 read direction pitch <<< "$$(awk -v layer="$$layer" '$(ABSTRACT_TRACK)' $(ABSTRACT_TECH_LEF))"; \
	 if [ -z "$$layer" ] || [ -z "$$pitch" ]; then \
	   echo "lane-pin-compare-bad: FAIL, no layer or pitch for $(LANE_PIN_MOVE)"; exit 1; fi; \
	 echo "lane-pin-compare-bad: $(LANE_PIN_MOVE) moved $$pitch um on $$layer ($$direction)"; \
	 awk -v move='$(LANE_PIN_MOVE)' -v drop= -v direction="$$direction" -v pitch="$$pitch" \
	   '$(ABSTRACT_EDIT)' $(LANE_PIN_REFERENCE) > $(LANE_PIN_OUT)/uic_lane_moved.lef
	@if cmp -s $(LANE_PIN_REFERENCE) $(LANE_PIN_OUT)/uic_lane_moved.lef; then \
	   echo "lane-pin-compare-bad: FAIL, the move changed nothing"; exit 1; fi
	@$(LANE_PIN_COMPARE) $(LANE_PIN_REFERENCE) $(LANE_PIN_OUT)/uic_lane_moved.lef > $(LANE_PIN_OUT)/compare.log; \
	 status=$$?; cat $(LANE_PIN_OUT)/compare.log; \
	 if [ $$status -eq 1 ] && grep -qF '  pin $(LANE_PIN_MOVE) differs' $(LANE_PIN_OUT)/compare.log; then \
	   echo "lane-pin-compare-bad: PASS, the moved pin was found"; \
	 else echo "lane-pin-compare-bad: FAIL, status $$status on the edited copy"; exit 1; fi
