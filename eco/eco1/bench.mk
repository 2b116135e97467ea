# -----------------------------------------------------------------------------
# bench.mk : ECO 1 bench against the first draft of the trim hold
# -----------------------------------------------------------------------------
ECO1_BAD        = $(ECO1)/bad
ECO1_BAD_SRC    = $(ECO1_BAD)/src
ECO1_BAD_DESIGN = $(ECO1_BAD)/uic_top.json
ECO1_BAD_CONFIG = $(ECO1_BAD)/uic_top_eco1_bad.toml
ECO1_BAD_OUT    = build/signoff/eco1.bench-bad
ECO1_BAD_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist uic_lane

.PHONY: eco1-bench-bad

# The first draft gated the trim's mean with the hold and let the sums and
# word counts run (design review E1). Its copy is the patched copy with
# eco/eco1/bad/mean_valid.patch on top, and the bench's run wanted_channel
# must fail there on the steps after the hold, every other run passing. The
# draft changes the RTL alone, and the bench reads the patched copy's
# expected results, which are the draft's as well.
eco1-bench-bad: $(ECO1_DESIGN)
	rm -rf $(ECO1_BAD) $(ECO1_BAD_OUT)
	mkdir -p $(ECO1_BAD_SRC)
	rsync -r --exclude /build $(ECO1_SRC)/ $(ECO1_BAD_SRC)/
	patch -d $(ECO1_BAD_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < eco/eco1/bad/mean_valid.patch
	$(PYTHON) eco/eco1/design_file.py $(ECO1_BAD_SRC) $(ECO1_BAD_DESIGN)
	printf 'include = "signoff/uic_top.limits.toml"\ndesign  = "%s"\n' $(ECO1_BAD_DESIGN) > $(ECO1_BAD_CONFIG)
	for macro in $(ECO1_BAD_MACROS); do printf '\n[[macro]]\nname = "%s"\n' $$macro; done >> $(ECO1_BAD_CONFIG)
	signoff run $(ECO1_BAD_CONFIG) --only bench --out $(ECO1_BAD_OUT) -j $(NUM_CORES) > $(ECO1_BAD)/bench.log 2>&1; \
	  code=$$?; cat $(ECO1_BAD)/bench.log; \
	  if [ $$code -ne 1 ]; then echo "eco1-bench-bad: exit code $$code, the draft must fail (1)"; exit 1; fi
	@failed=$$(grep -c '^ *fail run/' $(ECO1_BAD)/bench.log); \
	 if [ "$$failed" -ne 1 ] || ! grep -q '^ *fail run/test=wanted_channel: BENCH FAIL wanted_channel: port [0-3] step [0-9]* after trim_hold segment' $(ECO1_BAD)/bench.log; then \
	   echo "eco1-bench-bad: $$failed failed runs, wanted_channel alone must fail on a step after the hold"; exit 1; \
	 fi
	@echo "eco1-bench-bad: the bench fails on the draft, in wanted_channel alone"
