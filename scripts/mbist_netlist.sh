#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# mbist_netlist.sh : memory BIST run on the layout netlists
# -----------------------------------------------------------------------------
set -u -o pipefail

cd "$(dirname "$0")/.."

WORK=${MBIST_WORK:-build/mbist}
THREADS=${NUM_CORES:-4}
STAGE=${MBIST_STAGE:-final}
LANE_STAGE=${MBIST_LANE_STAGE:-$STAGE}
TOP_STAGE=${MBIST_TOP_STAGE:-$STAGE}
SOURCE=${MBIST_SOURCE:-}

export TMPDIR=${TMPDIR:-/tmp}

started=$(date +%s)

# Status 1 is a BIST result other than the expected one, which
# mbist-netlist-bad relies on. Status 2 is a missing file, a build error or a
# time-out.
fail() {
  echo "mbist-netlist: FAIL $2 ($(( $(date +%s) - started )) s)"
  exit "$1"
}

if (( THREADS > 4 )); then
  THREADS=4
fi

faults=()
case ${1:-} in
  "")        task=check ;;
  --faults)  task=faults; shift; faults=("$@") ;;
  *)         fail 2 "unknown option $1" ;;
esac

if [[ $task == faults ]]; then
  (( ${#faults[@]} > 0 )) || fail 2 "no forced cases given"
  for fault in "${faults[@]}"; do
    [[ $fault =~ ^[0-8]:([0-9]|[12][0-9]|3[01]):[01]$ ]] || fail 2 "forced case $fault is not memory:bit:value"
  done
fi

for stage in "$LANE_STAGE" "$TOP_STAGE"; do
  [[ $stage == final || $stage == place || $stage == synth ]] || fail 2 "unknown stage $stage, not final, place or synth"
done

mkdir -p "$WORK"

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# The final database of a level is the one its sign-off configuration names,
# and so is its synthesized netlist. Databases are written out with the scan
# simulation's netlist script, again only when the database is newer or
# another one.
stage_source() {
  python3 -c '
import sys, tomllib
level, stage = sys.argv[1:]
if stage == "place":
    print(f"build/{level}/results/3_place.odb")
    sys.exit()
config = tomllib.load(open(f"signoff/{level}.toml", "rb"))
path = config["files"]["synth" if stage == "synth" else "odb"]
for name, value in config.get("vars", {}).items():
    path = path.replace("$" + name, value)
print(path)' "$1" "$2"
}

# MBIST_TOP_VIEW or MBIST_LANE_VIEW names a database or netlist in place of
# the configuration's
for level in uic_lane uic_top; do
  if [[ $level == uic_lane ]]; then
    stage=$LANE_STAGE
    view=${MBIST_LANE_VIEW:-}
  else
    stage=$TOP_STAGE
    view=${MBIST_TOP_VIEW:-}
  fi
  if [[ -n $view ]]; then
    source=$view
    stage=given
  else
    source=$(stage_source "$level" "$stage") || fail 2 "no $stage view in signoff/$level.toml"
  fi
  [[ -f $source ]] || fail 2 "no $stage view $source"
  netlist=$source
  if [[ $source == *.odb ]]; then
    netlist=$WORK/$level.v
    if [[ ! -f $netlist || $netlist -ot $source || $(cat "$netlist.source" 2>/dev/null) != "$source" ]]; then
      echo "mbist-netlist: writing $netlist from $source"
      rm -f "$netlist.source" "$netlist.cells"
      DATABASE=$source NETLIST=$netlist \
        timeout 600 openroad -no_init -threads "$THREADS" -exit tests/scansim/write_netlist.tcl \
        > "$WORK/$level.netlist.log" 2>&1 || fail 2 "netlist of $level not written"
      echo "$source" > "$netlist.source"
    fi
  fi
  if [[ $level == uic_lane ]]; then
    LANE_NETLIST=$netlist
  else
    TOP_NETLIST=$netlist
  fi
  echo "netlist: $level $stage, $netlist"
done

# -----------------------------------------------------------------------------
# Cell models for simulation
# -----------------------------------------------------------------------------
# The timing sections are dropped and the delayed_* nets renamed to the pins,
# as in the scan simulation. The kit's flop and latch primitives become always
# blocks with nonblocking assignments, so that every flop samples before any
# output moves, whatever the depth of its clock path. The scan simulation's
# 0.1 ns on flop outputs gives the same order, but its timed events held the
# mbist run on the synthesized netlists to 280 ns of simulated time per
# second, 51 minutes against 13 s. Primitive calls get the instance names
# that modules need.
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
CELLS=$KIT/sg13g2_stdcell/verilog
SRAMS=$KIT/sg13g2_sram/verilog
MEMORY_MODELS=("$SRAMS/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$SRAMS/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
               "$SRAMS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAMS/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
               "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

for file in "$CELLS/sg13g2_stdcell.v" "${MEMORY_MODELS[@]}"; do
  [[ -f $file ]] || fail 2 "no kit model $file"
done

awk '/^[ \t]*specify/ { skip = 1 }
     !skip && !/^[ \t]*wire delayed_/ { print }
     /^[ \t]*endspecify/ { skip = 0 }' "$CELLS/sg13g2_stdcell.v" \
  | sed -e 's/delayed_//g' \
        -e 's/^\([ \t]*\)\(ihp_[a-z0-9_]*\) *(/\1\2 u_\2 (/' \
  > "$WORK/sg13g2_stdcell_sim.v.new"

# Primitives of the cells, ports in the kit's order
cat >> "$WORK/sg13g2_stdcell_sim.v.new" <<'VERILOG'

module ihp_dff_r (output reg q, input v, clk, d, r, xcr);
  always @(posedge clk or posedge r)
    if (r) q <= 1'b0;
    else   q <= d;
endmodule

module ihp_dff_sr_1 (output reg q, input v, clk, d, s, r, xcr);
  always @(posedge clk or posedge s or posedge r)
    if (s)      q <= 1'b1;
    else if (r) q <= 1'b0;
    else        q <= d;
endmodule

module ihp_latch (output reg q, input v, clk, d);
  always_latch
    if (clk) q <= d;
endmodule

module ihp_latch_r (output reg q, input v, clk, d, r);
  always_latch
    if (r)        q <= 1'b0;
    else if (clk) q <= d;
endmodule

module ihp_mux2 (output z, input a, b, s);
  assign z = s ? b : a;
endmodule

module ihp_mux4 (output z, input a, b, c, d, s0, s1);
  assign z = s1 ? (s0 ? d : c) : (s0 ? b : a);
endmodule
VERILOG

if cmp -s "$WORK/sg13g2_stdcell_sim.v.new" "$WORK/sg13g2_stdcell_sim.v"; then
  rm "$WORK/sg13g2_stdcell_sim.v.new"
else
  mv "$WORK/sg13g2_stdcell_sim.v.new" "$WORK/sg13g2_stdcell_sim.v"
fi

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
# The testbench of the top, the fault module bound into the kit's memory
# cores, and the netlists in place of the RTL. The bench imports its sizes
# from the RTL package alone. Verilator skips the build when no source has
# changed. MBIST_SOURCE names another source tree (a patched copy), whose
# design file, package, bench and test data are read instead, so the runs
# start in that tree.
PACKAGE=rtl/uic_pkg.sv
FAULT_MODULE=tb/uic_tb_mbist_fault.sv
if [[ -n $SOURCE ]]; then
  [[ -d $SOURCE ]] || fail 2 "no source tree $SOURCE"
  PACKAGE=$SOURCE/$PACKAGE
  FAULT_MODULE=$SOURCE/$FAULT_MODULE
  BENCH=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1] + "/designs/uic_top.json"))
print(" ".join(sys.argv[1] + "/" + file for file in design["bench"]["files"]))' "$SOURCE") \
    || fail 2 "no bench files in $SOURCE/designs/uic_top.json"
else
  BENCH=$(python3 -c 'import json; print(" ".join(json.load(open("designs/uic_top.json"))["bench"]["files"]))') \
    || fail 2 "no bench files in designs/uic_top.json"
fi
BUILD_LIMIT=5400
model=$WORK/obj_dir
build_log=$WORK/build.log

echo "mbist-netlist: building in $model"
# shellcheck disable=SC2086
timeout "$BUILD_LIMIT" verilator --binary --timing -O1 -j "$THREADS" --build-jobs "$THREADS" \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
  --Mdir "$model" --top-module uic_tb \
  "$PACKAGE" $BENCH "$FAULT_MODULE" "$TOP_NETLIST" "$LANE_NETLIST" \
  "$WORK/sg13g2_stdcell_sim.v" "${MEMORY_MODELS[@]}" \
  > "$build_log" 2>&1
status=$?
(( status == 124 )) && fail 2 "build time-out after $BUILD_LIMIT s"
(( status != 0 )) && fail 2 "build error, see $build_log"
built=$(date +%s)

# -----------------------------------------------------------------------------
# Results of one run
# -----------------------------------------------------------------------------
# Memory numbers as in MBIST_STAT
MEMORY_NAMES=("lane 0 capture, 2P 1024x32" "lane 1 capture, 2P 1024x32"
              "lane 2 capture, 2P 1024x32" "lane 3 capture, 2P 1024x32"
              "FFT working bank 0, 1P 512x32" "FFT working bank 1, 1P 512x32"
              "twiddle table, 1P 256x32"
              "power bank 0, 1P 1024x32" "power bank 1, 1P 1024x32")

# Every memory core must be found exactly once under its number, so that a
# forced bit lands on the memory it names.
check_memories() {
  local found
  found=$(sed -n 's/^MBIST SRAM memory \(-\?[0-9]*\) in .*/\1/p' "$1" | sort -n | tr '\n' ' ')
  [[ $found == "0 1 2 3 4 5 6 7 8 " ]]
}

# Prints the fail field of MBIST_STAT, empty when BIST did not report done
failed_memories() {
  local word
  word=$(sed -n 's/^memory BIST done within [0-9]* clocks, MBIST_STAT 0x\([0-9a-fA-F]\{3\}\)$/\1/p' "$1" | tail -1)
  [[ -n $word ]] || return 0
  (( (16#$word & 3) == 2 )) || return 0
  echo $(( 16#$word >> 2 ))
}

print_memories() {
  local fails=$1 log=$2 path
  for m in {0..8}; do
    path=$(sed -n "s/^MBIST SRAM memory $m in \(.*\)\.i_SRAM_[12]P_behavioral_bm_bist\.u_mbist_fault$/\1/p" "$log" | head -1)
    if (( fails >> m & 1 )); then
      printf 'memory %d: FAIL  %-31s %s\n' "$m" "${MEMORY_NAMES[$m]}" "$path"
    else
      printf 'memory %d: pass  %-31s %s\n' "$m" "${MEMORY_NAMES[$m]}" "$path"
    fi
  done
}

RUN_LIMIT=3600

run_bench() {
  if [[ -n $SOURCE ]]; then
    local executable
    executable=$(realpath "$model/Vuic_tb")
    (cd "$SOURCE" && exec timeout "$RUN_LIMIT" "$executable" "$@")
  else
    timeout "$RUN_LIMIT" "$model/Vuic_tb" "$@"
  fi
}

# -----------------------------------------------------------------------------
# Check run
# -----------------------------------------------------------------------------
if [[ $task == check ]]; then
  log=$WORK/run.log
  echo "mbist-netlist: running +test=mbist"
  run_bench +test=mbist > "$log" 2>&1
  status=$?
  (( status == 124 )) && fail 2 "simulation time-out after $RUN_LIMIT s"
  finished=$(date +%s)

  check_memories "$log" || fail 2 "the nine memory cores were not found by name, see $log"
  grep -q '^MBIST FAULT' "$log" && fail 2 "a fault was forced in the check run"
  grep -q '^BENCH \(PASS\|FAIL\)' "$log" || fail 2 "simulation ended without a result, see $log"
  grep '^memory BIST done' "$log"
  fails=$(failed_memories "$log")
  [[ -n $fails ]] || fail 1 "BIST did not report done, see $log"
  print_memories "$fails" "$log"
  grep '^BENCH FAIL' "$log" | head -20
  (( fails == 0 )) || fail 1 "memory BIST failed, see $log"
  grep -q '^BENCH PASS' "$log" || fail 1 "bench checks failed around BIST, see $log"
  echo "mbist-netlist: PASS, all nine memories (build $(( built - started )) s, run $(( finished - built )) s)"
  exit 0
fi

# -----------------------------------------------------------------------------
# Forced runs
# -----------------------------------------------------------------------------
# The runs share the model and go side by side, one thread each.
declare -A run_pid run_status
batch=()

wait_batch() {
  for fault in "${batch[@]}"; do
    wait "${run_pid[$fault]}"
    run_status[$fault]=$?
  done
  batch=()
}

for fault in "${faults[@]}"; do
  IFS=: read -r memory index value <<< "$fault"
  echo "mbist-netlist: running +test=mbist, memory $memory bit $index stuck at $value"
  run_bench +test=mbist \
    +mbist_fault="$memory" +mbist_fault_bit="$index" +mbist_fault_value="$value" \
    > "$WORK/fault_${memory}_$index.log" 2>&1 &
  run_pid[$fault]=$!
  batch+=("$fault")
  (( ${#batch[@]} < THREADS )) || wait_batch
done
wait_batch
finished=$(date +%s)

missed=0
for fault in "${faults[@]}"; do
  IFS=: read -r memory index value <<< "$fault"
  log=$WORK/fault_${memory}_$index.log
  (( ${run_status[$fault]} == 124 )) && fail 2 "forced run of memory $memory: time-out after $RUN_LIMIT s"
  check_memories "$log" || fail 2 "the nine memory cores were not found by name, see $log"
  grep -q '^BENCH \(PASS\|FAIL\)' "$log" || fail 2 "forced run of memory $memory ended without a result, see $log"
  [[ $(grep -c "^MBIST FAULT memory $memory bit $index stuck at $value$" "$log") == 1 ]] \
    || fail 2 "memory $memory bit $index was not forced once, see $log"

  fails=$(failed_memories "$log")
  failing=""
  for m in {0..8}; do
    (( ${fails:-0} >> m & 1 )) && failing+=" $m"
  done
  if [[ -z $fails ]]; then
    verdict="BIST did not report done, MISSED"
    missed=$(( missed + 1 ))
  elif (( fails == 1 << memory )) && grep -q "^BENCH PASS" "$log"; then
    verdict="memories failing:$failing, reported"
  else
    verdict="memories failing:${failing:- none}, MISSED"
    missed=$(( missed + 1 ))
  fi
  printf 'forced memory %d, %s, bit %d stuck at %d: %s\n' "$memory" "${MEMORY_NAMES[$memory]}" "$index" "$value" "$verdict"
done

(( missed == 0 )) || fail 1 "$missed of ${#faults[@]} forced cases not reported with their memory number alone"
echo "mbist-netlist: ${#faults[@]} of ${#faults[@]} forced cases reported with their memory numbers (build $(( built - started )) s, runs $(( finished - built )) s)"
