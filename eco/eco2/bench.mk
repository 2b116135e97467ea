# -----------------------------------------------------------------------------
# bench.mk : ECO 2 bench against release 1.2's refresh count
# -----------------------------------------------------------------------------
ECO2_BAD        = $(ECO2)/bad
ECO2_BAD_SRC    = $(ECO2_BAD)/src
ECO2_BAD_DESIGN = $(ECO2_BAD)/uic_top.json
ECO2_BAD_CONFIG = $(ECO2_BAD)/uic_top_eco2_bad.toml
ECO2_BAD_OUT    = build/signoff/eco2.bench-bad
ECO2_BAD_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist uic_lane

.PHONY: eco2-bench-bad

# Release 1.2 restarted the refresh count only while the engine was idle, so
# the first refresh after det_enable also counted the wait for its block. The
# copy below is the patched copy with eco/eco2/bad/refresh_start.patch on top,
# and the bench's run det_first must fail there on the first refresh's
# REFRESH_MAX, every other run passing. The patch changes the RTL alone, and
# the bench reads the patched copy's expected results.
eco2-bench-bad: $(ECO2_DESIGN)
	rm -rf $(ECO2_BAD) $(ECO2_BAD_OUT)
	mkdir -p $(ECO2_BAD_SRC)
	rsync -r --exclude /build $(ECO2_SRC)/ $(ECO2_BAD_SRC)/
	patch -d $(ECO2_BAD_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < eco/eco2/bad/refresh_start.patch
	$(PYTHON) eco/eco1/design_file.py $(ECO2_BAD_SRC) $(ECO2_BAD_DESIGN)
	printf 'include = "signoff/uic_top.limits.toml"\ndesign  = "%s"\n' $(ECO2_BAD_DESIGN) > $(ECO2_BAD_CONFIG)
	for macro in $(ECO2_BAD_MACROS); do printf '\n[[macro]]\nname = "%s"\n' $$macro; done >> $(ECO2_BAD_CONFIG)
	signoff run $(ECO2_BAD_CONFIG) --only bench --out $(ECO2_BAD_OUT) -j $(NUM_CORES) > $(ECO2_BAD)/bench.log 2>&1; \
	  code=$$?; cat $(ECO2_BAD)/bench.log; \
	  if [ $$code -ne 1 ]; then echo "eco2-bench-bad: exit code $$code, release 1.2's count must fail (1)"; exit 1; fi
	@failed=$$(grep -c '^ *fail run/' $(ECO2_BAD)/bench.log); \
	 if [ "$$failed" -ne 1 ] || ! grep -q '^ *fail run/test=det_first: BENCH FAIL det_first: REFRESH_MAX [0-9]* after the first refresh, over the [0-9]* clocks from port 0.s 512th pair to REFRESH_CNT 1' $(ECO2_BAD)/bench.log; then \
	   echo "eco2-bench-bad: $$failed failed runs, det_first alone must fail on the first refresh's REFRESH_MAX"; exit 1; \
	 fi
	@echo "eco2-bench-bad: the bench fails on release 1.2's count, in det_first alone"
