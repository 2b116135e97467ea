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

.PHONY: lane-parasitics top-parasitics .parasitics-always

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
