# -----------------------------------------------------------------------------
# handoff.mk : release views and the west-edge pin order
# -----------------------------------------------------------------------------
# The final databases are the ones the sign-off configurations name.
# HANDOFF_STAGE=floorplan reads the top's floorplan database instead and
# writes to the development folder, without the top's GDS and SPEF.
HANDOFF_STAGE ?= final
HANDOFF_JOBS  ?= 4

ifeq ($(HANDOFF_STAGE),final)
HANDOFF_OUT   ?= build/handoff
else
HANDOFF_OUT   ?= build/handoff-dev
endif

HANDOFF_PINS  = $(HANDOFF_OUT)/uic_top_west_pins.csv
HANDOFF_BAD   = $(HANDOFF_OUT)/bad

HANDOFF_RUN = $(PYTHON) scripts/handoff.py --stage $(HANDOFF_STAGE) --out $(HANDOFF_OUT) --jobs $(HANDOFF_JOBS) \
  $(if $(HANDOFF_LANE_ODB),--lane-odb $(HANDOFF_LANE_ODB)) $(if $(HANDOFF_TOP_ODB),--top-odb $(HANDOFF_TOP_ODB)) \
  $(if $(HANDOFF_LANE_GDS),--lane-gds $(HANDOFF_LANE_GDS)) $(if $(HANDOFF_TOP_GDS),--top-gds $(HANDOFF_TOP_GDS))

.PHONY: handoff handoff-pins pin-order pin-order-bad

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# GDS, netlists, sign-off's SPEF of each RC corner, constraints of every
# mode, the lane's abstract and Liberty, the west pins and a manifest. The
# folder is emptied first.
handoff: lane-views
	$(HANDOFF_RUN) --libs-slow "$(TOP_LIBS_slow)" --libs-fast "$(TOP_LIBS_fast)"

handoff-pins:
	$(HANDOFF_RUN) --only pins

# -----------------------------------------------------------------------------
# West-edge pin order
# -----------------------------------------------------------------------------
pin-order: handoff-pins
	$(PYTHON) scripts/pin_order.py $(HANDOFF_PINS)

# Passes only when the check fails with status 1 on a copy with fb_data[4]
# and fb_data[3] swapped and names both. The copy stays in the build folder.
PIN_ORDER_SWAP = BEGIN { FS = OFS = "," } \
  $$2 == "fb_data[4]" { $$2 = "fb_data[3]"; print; next } \
  $$2 == "fb_data[3]" { $$2 = "fb_data[4]" } { print }

pin-order-bad: handoff-pins
	@mkdir -p $(HANDOFF_BAD)
	awk '$(PIN_ORDER_SWAP)' $(HANDOFF_PINS) > $(HANDOFF_BAD)/uic_top_west_pins.csv
	@if cmp -s $(HANDOFF_PINS) $(HANDOFF_BAD)/uic_top_west_pins.csv; then \
	   echo "pin-order-bad: FAIL, the swap matched nothing"; exit 1; fi
	@$(PYTHON) scripts/pin_order.py $(HANDOFF_BAD)/uic_top_west_pins.csv > $(HANDOFF_BAD)/pin_order.log; \
	 status=$$?; cat $(HANDOFF_BAD)/pin_order.log; \
	 if [ $$status -eq 1 ] && grep -q '^position .*fb_data\[3\] built' $(HANDOFF_BAD)/pin_order.log \
	      && grep -q '^position .*fb_data\[4\] built' $(HANDOFF_BAD)/pin_order.log; then \
	   echo "pin-order-bad: PASS, the swapped pair was found"; \
	 else echo "pin-order-bad: FAIL, check returned $$status on the swapped copy"; exit 1; fi

# -----------------------------------------------------------------------------
# Pictures of the final databases
# -----------------------------------------------------------------------------
# Placed pictures draw the final database without fill and without signal
# wires, routed ones draw one level of hierarchy so that fill does not hide
# the wires. runs/img keeps copies.
PICTURES     ?= build/pictures
PICTURE_KIT   = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PICTURE_SRAMS = $(foreach m,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                  RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist,\
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)
PICTURE_LEFS  = $(PICTURE_KIT)/sg13g2_tech.lef $(PICTURE_KIT)/sg13g2_stdcell.lef $(PICTURE_SRAMS) \
                build/uic_lane/abstract/uic_lane.lef
picture = klayout -zz -r scripts/layout_picture.py -rd def=$(1) -rd png=$(PICTURES)/$(2).png -rd lefs="$(PICTURE_LEFS)" $(3)

.PHONY: pictures
pictures:
	@mkdir -p $(PICTURES)
	set -e; for level in uic_lane uic_top; do \
	  PICTURE_DB=build/$$level/eco/results/6_final.odb PICTURE_DEF=$(PICTURES)/$${level}_placed.def \
	    openroad -no_init -no_splash -exit scripts/placed_def.tcl > $(PICTURES)/$${level}_placed.log 2>&1; \
	done
	$(call picture,$(PICTURES)/uic_lane_placed.def,uic_lane_placed,-rd routing=0)
	$(call picture,build/uic_lane/eco/results/6_final.def,uic_lane_routed,-rd levels=1)
	$(call picture,$(PICTURES)/uic_top_placed.def,uic_top_placed,-rd routing=0)
	$(call picture,build/uic_top/eco/results/6_final.def,uic_top_routed,-rd levels=1)
