# -----------------------------------------------------------------------------
# checks.mk : four-state output check and its broken-input run
# -----------------------------------------------------------------------------
XCHECK_SOURCE ?= .
XCHECK_BUILD  ?= build/xcheck
XCHECK_BAD    ?= build/xcheck-bad

.PHONY: xcheck xcheck-bad

# -----------------------------------------------------------------------------
# Unknown outputs of uic_top from reset
# -----------------------------------------------------------------------------
xcheck:
	scripts/xcheck.sh -r $(XCHECK_SOURCE) -o $(XCHECK_BUILD)

# -----------------------------------------------------------------------------
# Same check on a copy where cln_valid keeps no reset value
# -----------------------------------------------------------------------------
# Only exit status 1 (unknown or wrong output) counts. A copy that fails to
# compile or run must not pass for a detected fault.
xcheck-bad:
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)
	cp -r $(XCHECK_SOURCE)/rtl $(XCHECK_BAD)/rtl
	sed -i "/cln_valid <= 1'b0;/d" $(XCHECK_BAD)/rtl/uic_lane_output.sv
	! cmp -s $(XCHECK_SOURCE)/rtl/uic_lane_output.sv $(XCHECK_BAD)/rtl/uic_lane_output.sv
	scripts/xcheck.sh -r $(XCHECK_BAD) -o $(XCHECK_BAD)/run; test $$? -eq 1
