# -----------------------------------------------------------------------------
# ir.mk : static IR drop of the scan shift workload
# -----------------------------------------------------------------------------
# The final databases are the ones the sign-off configurations name
IR_STAGE    ?= final
IR_WINDOW   ?= 64
IR_LANE_ODB ?= $(shell $(PYTHON) scripts/ir_shift.py --stage $(IR_STAGE) --database uic_lane)
IR_TOP_ODB  ?= $(shell $(PYTHON) scripts/ir_shift.py --stage $(IR_STAGE) --database uic_top)
IR_LANE_SPEF = $(if $(filter %/6_final.odb,$(IR_LANE_ODB)),$(dir $(IR_LANE_ODB))6_final.spef)
IR_ACTIVITY  = build/ir-activity
IR_VCD       = $(IR_ACTIVITY)/activity/shift.vcd
IR_RANDOM    = $(IR_ACTIVITY)/random
IR_WORK      = build/ir
IR_BAD       = build/ir-bad

# The top's taps from a sign-off configuration, held to a floorplan's file
# when IR_GENERATED names one
IR_SOURCES   ?= signoff/uic_top.toml
IR_GENERATED ?=

IR_RUN = $(PYTHON) scripts/ir_shift.py --top-odb $(IR_TOP_ODB) --vcd $(IR_VCD) --sources $(IR_SOURCES) \
  $(if $(IR_GENERATED),--generated $(IR_GENERATED))

# The lane copy keeps one supply pin shape per net, the first in the database
IR_ONE_PIN = read_db $(IR_LANE_ODB); \
  foreach net {VDD VSS} { \
    set pins [[[ord::get_db_block] findBTerm $$net] getBPins]; \
    foreach pin [lrange $$pins 1 end] { odb::dbBPin_destroy $$pin }; \
    foreach box [lrange [[lindex $$pins 0] getBoxes] 1 end] { odb::dbBox_destroy $$box } \
  }; \
  write_db $(IR_BAD)/uic_lane.odb

IR_SCANSIM = SCANSIM_WORK=$(IR_ACTIVITY) SCANSIM_NETLISTS=$(IR_ACTIVITY) SCANSIM_STAGE=$(IR_STAGE) \
  SCANSIM_LANE_ODB=$(IR_LANE_ODB) SCANSIM_TOP_ODB=$(IR_TOP_ODB) SCANSIM_WINDOW=$(IR_WINDOW) scripts/scansim.sh --activity

.PHONY: ir-shift ir-shift-bad ir-activity ir-activity-bad

# Scan shift on the same databases with every scan flop toggling on every
# pulse, checked in the VCD. Its netlists and build have a folder of their
# own, so that scansim can run beside it.
ir-activity:
	SCANSIM_VCD=$(IR_VCD) $(IR_SCANSIM)

# Passes only when the toggle check fails on a window with a random fill.
# It reuses the activity build, so it runs after ir-activity.
ir-activity-bad: ir-activity
	@mkdir -p $(IR_RANDOM)
	@SCANSIM_FILL=random SCANSIM_VCD=$(IR_RANDOM)/shift.vcd $(IR_SCANSIM) 2>&1 | tee $(IR_RANDOM)/scansim.log; \
	 status=$${PIPESTATUS[0]}; \
	 if [ $$status -eq 1 ] && grep -q '^toggles: FAIL' $(IR_RANDOM)/scansim.log \
	      && [ ! -f $(IR_RANDOM)/shift.vcd.cells ]; then \
	   echo "ir-activity-bad: PASS, the random fill leaves scan flops without a toggle on some pulses"; \
	 else echo "ir-activity-bad: FAIL, check returned $$status with the random fill"; exit 1; fi

ir-shift: ir-activity
	$(IR_RUN) --lane-odb $(IR_LANE_ODB) --out $(IR_WORK)

# Passes only when the lane passes on its own database and fails on the copy
# with one supply pin per net, which keeps the database's parasitics. The copy
# stays in the build folder.
ir-shift-bad: ir-activity
	@mkdir -p $(IR_BAD)
	echo '$(IR_ONE_PIN)' > $(IR_BAD)/one_pin.tcl
	openroad -no_init -threads 1 -exit $(IR_BAD)/one_pin.tcl > $(IR_BAD)/one_pin.log 2>&1
	$(IR_RUN) --level uic_lane --lane-odb $(IR_LANE_ODB) --out $(IR_BAD)/reference
	@rm -f $(IR_BAD)/one_pin/report.txt
	@$(IR_RUN) --level uic_lane --lane-odb $(IR_BAD)/uic_lane.odb $(if $(IR_LANE_SPEF),--lane-spef $(IR_LANE_SPEF)) \
	   --out $(IR_BAD)/one_pin; \
	 status=$$?; \
	 report=$(IR_BAD)/one_pin/report.txt; \
	 if [ $$status -eq 1 ] && grep -q 'VDD fed at 1 pins' $$report \
	      && grep -Eq '^uic_lane +V(DD|SS) .* FAIL$$' $$report; then \
	   echo "ir-shift-bad: PASS, the lane's drop with one supply pin per net is over its limit"; \
	 else echo "ir-shift-bad: FAIL, check returned $$status with one supply pin per net"; exit 1; fi
