# -----------------------------------------------------------------------------
# parasitics.mk : corner SPEFs of each level, extracted as sign-off does
# -----------------------------------------------------------------------------
# The flow's own SPEF is nominal and, in the lane, carries the platform's
# cut resistances. Views and repairs that must agree with sign-off read these
# files instead, made with scripts/extract.tcl and written per corner by
# rc_corner.py. A stamp of the database's content decides a new extraction.
PARASITICS_RULES  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
PARASITICS_FILES  = slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
PARASITICS_TOOLS  = scripts/extract.tcl scripts/cut_resistance.tcl scripts/rc_corner.py

PARASITICS_LANE_DB ?= build/uic_lane/eco/results/6_final.odb
PARASITICS_LANE    ?= build/uic_lane/parasitics
PARASITICS_TOP_DB  ?= build/uic_top/eco/results/6_final.odb
PARASITICS_TOP     ?= build/uic_top/parasitics

# One database into one folder of corner files, for recipes
extract_corners = mkdir -p $(2) && set -o pipefail && \
  EXTRACT_DB=$(1) EXTRACT_RAW=$(2)/nominal.raw EXTRACT_RULES=$(PARASITICS_RULES) \
  openroad -no_init -no_splash -threads 1 -exit scripts/extract.tcl 2>&1 | tee $(2)/extract.log && \
  $(PYTHON) scripts/rc_corner.py --write $(2)/nominal.raw $(2) && rm $(2)/nominal.raw

.PHONY: lane-parasitics top-parasitics spef-compare spef-compare-bad .parasitics-always

# -----------------------------------------------------------------------------
# Rules of one level
# -----------------------------------------------------------------------------
# $(1) target name, $(2) database, $(3) folder
define parasitics_rules
$(1): $(3)/slow_1p08V_125C.spef

$(3)/stamp.sha: .parasitics-always $(2)
	@mkdir -p $(3)
	@sha256sum $(2) $(PARASITICS_TOOLS) $(PARASITICS_RULES) | cut -d' ' -f1 | sha256sum > $(3)/stamp.new
	@if cmp -s $(3)/stamp.new $(3)/stamp.sha; then rm $(3)/stamp.new; else mv $(3)/stamp.new $(3)/stamp.sha; fi

$(3)/slow_1p08V_125C.spef: $(3)/stamp.sha
	$$(call extract_corners,$(2),$(3))

$(3)/fast_1p32V_m40C.spef $(3)/typ_1p20V_25C.spef: $(3)/slow_1p08V_125C.spef ;
endef

$(eval $(call parasitics_rules,lane-parasitics,$(PARASITICS_LANE_DB),$(PARASITICS_LANE)))
$(eval $(call parasitics_rules,top-parasitics,$(PARASITICS_TOP_DB),$(PARASITICS_TOP)))

# -----------------------------------------------------------------------------
# Own extraction against sign-off's, net by net
# -----------------------------------------------------------------------------
SPEF_CORNERS      = slow fast typ
SPEF_FILE_slow    = slow_1p08V_125C
SPEF_FILE_fast    = fast_1p32V_m40C
SPEF_FILE_typ     = typ_1p20V_25C
SPEF_COMPARE_OUT  ?= build/spef-compare
SPEF_SIGNOFF_LANE ?= build/signoff/uic_lane/parasitics
SPEF_SIGNOFF_TOP  ?= build/signoff/uic_top/parasitics
SPEF_COMPARE_LEVELS = uic_lane:$(PARASITICS_LANE):$(SPEF_SIGNOFF_LANE) uic_top:$(PARASITICS_TOP):$(SPEF_SIGNOFF_TOP)
SPEF_COMPARE_FILES  = $(foreach c,$(SPEF_CORNERS),$(c):$(SPEF_FILE_$(c)))

# A log per level and corner, and one row each in the summary. A comparison
# that cannot run (status 2) fails as well. $(1) levels as name:own:signoff
# folders, $(2) output folder, $(3) target name.
define spef_compare_run
@mkdir -p $(2)
@summary=$(2)/summary.txt; status=0; \
 printf '%-9s %-5s %7s  %-42s %s\n' level corner nets "worst difference" result > $$summary; \
 for level in $(1); do \
   IFS=: read name own signoff <<< "$$level"; \
   for pair in $(SPEF_COMPARE_FILES); do \
     corner=$${pair%%:*}; file=$${pair#*:}.spef; log=$(2)/$${name}_$$corner.log; \
     $(PYTHON) scripts/spef_compare.py $$signoff/$$file $$own/$$file > $$log 2>&1; code=$$?; \
     nets=$$(awk '$$1 == "nets" && $$2 == "compared" { print $$3 }' $$log); \
     worst=$$(sed -n 's/^worst difference  //p' $$log); \
     case $$code in 0) result=PASS ;; 1) result=FAIL ;; *) result="ERROR ($$code)" ;; esac; \
     [ $$code -eq 0 ] || status=1; \
     printf '%-9s %-5s %7s  %-42s %s\n' $$name $$corner "$${nets:--}" "$${worst:--}" "$$result" >> $$summary; \
   done; \
 done; \
 cat $$summary; \
 if [ $$status -ne 0 ]; then echo "$(3): FAIL, see the logs in $(2)"; fi; \
 exit $$status
endef

spef-compare: lane-parasitics top-parasitics
	$(call spef_compare_run,$(SPEF_COMPARE_LEVELS),$(SPEF_COMPARE_OUT),spef-compare)

# -----------------------------------------------------------------------------
# Same check on the flow's nominal SPEF and on a changed resistor
# -----------------------------------------------------------------------------
# Passes only when every run ends with status 1 for its reason: the lane
# flow's nominal SPEF against sign-off's slow and fast files, whose headers
# hold other RC corners, and a copy of the own slow extraction with one
# resistor ten times its value, whose net must be named. Status 0 or 2 fails.
SPEF_COMPARE_BAD ?= $(SPEF_COMPARE_OUT)/bad
SPEF_FLOW_LANE   ?= build/uic_lane/eco/results/6_final.spef

spef-compare-bad: lane-parasitics
	@mkdir -p $(SPEF_COMPARE_BAD)
	@for corner in slow fast; do \
	   file=$$( [ $$corner = slow ] && echo $(SPEF_FILE_slow) || echo $(SPEF_FILE_fast) ); \
	   log=$(SPEF_COMPARE_BAD)/nominal_$$corner.log; \
	   $(PYTHON) scripts/spef_compare.py $(SPEF_SIGNOFF_LANE)/$$file.spef $(SPEF_FLOW_LANE) > $$log 2>&1; \
	   status=$$?; cat $$log; \
	   if [ $$status -eq 1 ] && grep -q '^spef_compare: FAIL, corners differ by header' $$log; then \
	     echo "spef-compare-bad: the flow's nominal SPEF is refused at $$corner"; \
	   else echo "spef-compare-bad: FAIL, status $$status at $$corner, no corner mismatch named"; exit 1; fi; \
	 done
	awk 'done == 0 && $$1 == "*RES" { inside = 1; print; next } \
	     inside && NF == 4 { $$4 = $$4 * 10; print; inside = 0; done = 1; next } { print }' \
	  $(PARASITICS_LANE)/$(SPEF_FILE_slow).spef > $(SPEF_COMPARE_BAD)/resistor.spef
	@! cmp -s $(PARASITICS_LANE)/$(SPEF_FILE_slow).spef $(SPEF_COMPARE_BAD)/resistor.spef
	@log=$(SPEF_COMPARE_BAD)/resistor.log; \
	 $(PYTHON) scripts/spef_compare.py $(SPEF_SIGNOFF_LANE)/$(SPEF_FILE_slow).spef $(SPEF_COMPARE_BAD)/resistor.spef \
	   > $$log 2>&1; status=$$?; cat $$log; \
	 if [ $$status -eq 1 ] && grep -Eq '^  [^ ]+ +resistance +[-0-9.e+]+ / [-0-9.e+]+ ohm$$' $$log; then \
	   echo "spef-compare-bad: PASS, both nominal runs and the changed resistor were found"; \
	 else echo "spef-compare-bad: FAIL, status $$status on the changed resistor"; exit 1; fi
