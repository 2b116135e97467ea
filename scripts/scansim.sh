#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scansim.sh : scan shift simulation on the placed netlists
# -----------------------------------------------------------------------------
set -u -o pipefail

cd "$(dirname "$0")/.."

WORK=${SCANSIM_WORK:-build/scansim}
TOP_NETLIST=${SCANSIM_TOP:-build/scansim/uic_top.v}
LANE_NETLIST=build/scansim/uic_lane.v
THREADS=${NUM_CORES:-4}

export TMPDIR=${TMPDIR:-/tmp}

started=$(date +%s)

# Status 1 is a mismatch in the chains, which scansim-bad relies on. Status 2
# is a missing file, a build error or a time-out.
fail() {
  echo "scansim: FAIL $2 ($(( $(date +%s) - started )) s)"
  exit "$1"
}

if (( THREADS > 4 )); then
  THREADS=4
fi

mkdir -p "$WORK" build/scansim

# -----------------------------------------------------------------------------
# Netlists from the placed databases
# -----------------------------------------------------------------------------
for level in uic_lane uic_top; do
  database=build/$level/results/3_place.odb
  netlist=build/scansim/$level.v
  [[ -f $database ]] || fail 2 "no placed database $database"
  if [[ ! -f $netlist || $netlist -ot $database ]]; then
    echo "scansim: writing $netlist"
    DATABASE=$database NETLIST=$netlist \
      timeout 600 openroad -no_init -threads "$THREADS" -exit tests/scansim/write_netlist.tcl \
      > build/scansim/$level.netlist.log 2>&1 || fail 2 "netlist of $level not written"
  fi
done

[[ -f $TOP_NETLIST ]] || fail 2 "no top netlist $TOP_NETLIST"

if [[ ${1:-} == --netlists ]]; then
  exit 0
fi

# -----------------------------------------------------------------------------
# Cell models for simulation
# -----------------------------------------------------------------------------
# Verilator ignores specify blocks, which leaves the kit's delayed_* nets
# undriven, so the timing section is dropped and the nets are renamed to the
# pins. Flop and latch outputs get 0.1 ns so that a flop behind a deeper clock
# path still samples the old value of its neighbour.
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
CELLS=$KIT/sg13g2_stdcell/verilog
SRAMS=$KIT/sg13g2_sram/verilog

for file in "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
            "$SRAMS/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$SRAMS/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
            "$SRAMS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAMS/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
            "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [[ -f $file ]] || fail 2 "no kit model $file"
done

awk '/^[ \t]*specify/ { skip = 1 }
     !skip && !/^[ \t]*wire delayed_/ { print }
     /^[ \t]*endspecify/ { skip = 0 }' "$CELLS/sg13g2_stdcell.v" \
  | sed -e 's/delayed_//g' \
        -e 's/^\([ \t]*\)buf (Q, int_fwire_IQ);/\1assign #(0.1) Q = int_fwire_IQ;/' \
        -e 's/^\([ \t]*\)buf (Q_N, int_fwire_IQN);/\1assign #(0.1) Q_N = int_fwire_IQN;/' \
  > "$WORK/sg13g2_stdcell_sim.v.new"
if cmp -s "$WORK/sg13g2_stdcell_sim.v.new" "$WORK/sg13g2_stdcell_sim.v"; then
  rm "$WORK/sg13g2_stdcell_sim.v.new"
else
  mv "$WORK/sg13g2_stdcell_sim.v.new" "$WORK/sg13g2_stdcell_sim.v"
fi

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
# Verilator skips the build when no source has changed. Under load the build
# of both levels takes about 18 minutes.
BUILD_LIMIT=3600

echo "scansim: building in $WORK"
timeout "$BUILD_LIMIT" verilator --binary --timing -O1 -j "$THREADS" --build-jobs "$THREADS" \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --Mdir "$WORK/obj_dir" --top-module uic_scansim_tb \
  tests/scansim/uic_scansim_tb.sv "$TOP_NETLIST" "$LANE_NETLIST" \
  "$CELLS/sg13g2_udp.v" "$WORK/sg13g2_stdcell_sim.v" \
  "$SRAMS/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$SRAMS/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$SRAMS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAMS/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$WORK/build.log" 2>&1
status=$?
(( status == 124 )) && fail 2 "build time-out after $BUILD_LIMIT s"
(( status != 0 )) && fail 2 "build error, see $WORK/build.log"
built=$(date +%s)

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
SEED=${SCANSIM_SEED:-1}
RUN_LIMIT=3600

echo "scansim: running, seed $SEED"
timeout "$RUN_LIMIT" "$WORK/obj_dir/Vuic_scansim_tb" "+seed=$SEED" > "$WORK/run.log" 2>&1
status=$?
(( status == 124 )) && fail 2 "simulation time-out after $RUN_LIMIT s"
grep -E '^(chain|flush|capture|unload|shift|error)' "$WORK/run.log"
finished=$(date +%s)

if grep -q '^SCANSIM FAIL' "$WORK/run.log"; then
  fail 1 "$(grep -m1 '^SCANSIM FAIL' "$WORK/run.log" | cut -c14-)"
fi
grep -q '^SCANSIM PASS' "$WORK/run.log" || fail 2 "simulation ended without a result, see $WORK/run.log"

# -----------------------------------------------------------------------------
# Lengths against the stitched flop counts
# -----------------------------------------------------------------------------
# The stitching logs give each lane segment and each top group segment, so
# chain j holds four lane segments j and its four top segments.
lane_log=$(grep -l 'FLW-0912' build/uic_lane/logs/*.log 2>/dev/null | head -1)
top_log=$(grep -l 'FLW-0932' build/uic_top/logs/*.log 2>/dev/null | head -1)
measured=$(awk '/^chain [0-9]+: length/ { printf "%s ", $4 }' "$WORK/run.log")
if [[ -n $lane_log && -n $top_log ]]; then
  expected=$(awk '
    FNR == NR && /FLW-0912/ { lane[$5 + 0] = $6; next }
    /FLW-0932/ { chain = $4 + 0; printf "%d ", 4 * lane[chain] + $5 + $6 + $7 + $8 }' \
    "$lane_log" "$top_log")
  if [[ $measured != "$expected" ]]; then
    fail 1 "lengths $measured, stitched flops $expected"
  fi
  echo "lengths: equal to the stitched flop counts"
else
  echo "lengths: stitching logs not found, not compared"
fi

echo "scansim: PASS lengths ${measured% } (build $(( built - started )) s, run $(( finished - built )) s)"
