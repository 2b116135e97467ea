#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scansim.sh : scan shift simulation on the layout netlists
# -----------------------------------------------------------------------------
set -u -o pipefail

cd "$(dirname "$0")/.."

WORK=${SCANSIM_WORK:-build/scansim}
NETLISTS=${SCANSIM_NETLISTS:-build/scansim}
TOP_NETLIST=${SCANSIM_TOP:-$NETLISTS/uic_top.v}
LANE_NETLIST=$NETLISTS/uic_lane.v
THREADS=${NUM_CORES:-4}
STAGE=${SCANSIM_STAGE:-final}
WINDOW=${SCANSIM_WINDOW:-64}
FILL=${SCANSIM_FILL:-alternate}
SPLICE=${SCANSIM_SPLICE:-}
LANE_LOGS=${SCANSIM_LANE_LOGS:-build/uic_lane/logs}
TOP_LOGS=${SCANSIM_TOP_LOGS:-build/uic_top/logs}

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

case ${1:-} in
  "")          task=check ;;
  --netlists)  task=netlists ;;
  --activity)  task=activity ;;
  *)           fail 2 "unknown option $1" ;;
esac

# The final database of a level is the one its sign-off configuration names
stage_database() {
  if [[ $STAGE == place ]]; then
    echo "build/$1/results/3_place.odb"
  else
    python3 -c '
import sys, tomllib
config = tomllib.load(open(f"signoff/{sys.argv[1]}.toml", "rb"))
path = config["files"]["odb"]
for name, value in config.get("vars", {}).items():
    path = path.replace("$" + name, value)
print(path)' "$1"
  fi
}

[[ $STAGE == final || $STAGE == place ]] || fail 2 "unknown stage $STAGE, not final or place"

mkdir -p "$WORK" "$NETLISTS"

# -----------------------------------------------------------------------------
# Netlists from the layout databases
# -----------------------------------------------------------------------------
# A netlist is written again when its database is newer or another one. The
# name of its database and a checksum of its cells are kept beside it.
LANE_DATABASE=${SCANSIM_LANE_ODB:-$(stage_database uic_lane)} || fail 2 "no final database in signoff/uic_lane.toml"
TOP_DATABASE=${SCANSIM_TOP_ODB:-$(stage_database uic_top)} || fail 2 "no final database in signoff/uic_top.toml"

for level in uic_lane uic_top; do
  if [[ $level == uic_lane ]]; then
    database=$LANE_DATABASE
  else
    database=$TOP_DATABASE
  fi
  netlist=$NETLISTS/$level.v
  [[ -f $database ]] || fail 2 "no database $database"
  if [[ ! -f $netlist || ! -f $netlist.cells || $netlist -ot $database
        || $(cat "$netlist.source" 2>/dev/null) != "$database" ]]; then
    echo "scansim: writing $netlist from $database"
    rm -f "$netlist.source" "$netlist.cells"
    DATABASE=$database NETLIST=$netlist \
      timeout 600 openroad -no_init -threads "$THREADS" -exit tests/scansim/write_netlist.tcl \
      > $NETLISTS/$level.netlist.log 2>&1 || fail 2 "netlist of $level not written"
    echo "$database" > "$netlist.source"
  fi
done

[[ -f $TOP_NETLIST ]] || fail 2 "no top netlist $TOP_NETLIST"

if [[ $task == netlists ]]; then
  exit 0
fi

# -----------------------------------------------------------------------------
# Stitching logs
# -----------------------------------------------------------------------------
# The flow logs of each level give its stitched segments. A folder named by
# SCANSIM_LANE_LOGS or SCANSIM_TOP_LOGS, for a run laid out elsewhere, must
# hold its level's log, so that the lengths are not left unchecked.
lane_log=$(grep -l 'FLW-0912' "$LANE_LOGS"/*.log 2>/dev/null | head -1)
top_log=$(grep -l 'FLW-0932' "$TOP_LOGS"/*.log 2>/dev/null | head -1)
[[ -z ${SCANSIM_LANE_LOGS:-} || -n $lane_log ]] || fail 2 "no lane stitching log (FLW-0912) in $LANE_LOGS"
[[ -z ${SCANSIM_TOP_LOGS:-} || -n $top_log ]] || fail 2 "no top stitching log (FLW-0932) in $TOP_LOGS"

# -----------------------------------------------------------------------------
# Splices of a metal change
# -----------------------------------------------------------------------------
# A record of spare flops spliced into top segments, header "chain group
# previous spare next", tab-separated. Each adds one flop to its chain's
# stitched count. Every name must be a cell of the top netlist, where the
# database's escaped brackets (\[) are written plain.
splices=()
if [[ -n $SPLICE ]]; then
  [[ -f $SPLICE ]] || fail 2 "no splice record $SPLICE"
  parsed=$(python3 - "$SPLICE" "$TOP_NETLIST" <<'PYTHON'
import re, sys
record, netlist = sys.argv[1:]
lines = open(record).read().splitlines()
if not lines or lines[0].split("\t") != ["chain", "group", "previous", "spare", "next"]:
    sys.exit(f"header of {record} is not 'chain group previous spare next'")
rows = []
for number, line in enumerate(lines[1:], 2):
    fields = [field.strip() for field in line.split("\t")]
    if (len(fields) != 5 or not re.fullmatch(r"[0-7]", fields[0]) or not re.fullmatch(r"[0-3]", fields[1])
            or not all(fields[2:])):
        sys.exit(f"{record} line {number} not understood: '{line}'")
    if not re.fullmatch(r"spare_-?\d+_-?\d+_flop\d+", fields[3]):
        sys.exit(f"{record} line {number}: {fields[3]} is not named as a spare flop")
    rows.append(fields)
if not rows:
    sys.exit(f"{record} holds no splice")
if len({row[3] for row in rows}) != len(rows):
    sys.exit(f"{record} lists a spare twice")
cells = set()
for match in re.finditer(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", open(netlist).read(), re.M):
    cells.add(match[1].removeprefix("\\"))
for row in rows:
    for name in row[2:]:
        if re.sub(r"\\(.)", r"\1", name) not in cells:
            print(f"missing {name}")
    print("\t".join(row))
PYTHON
  ) || fail 2 "splice record $SPLICE not read"
  mapfile -t splices <<< "$parsed"
  for line in "${splices[@]}"; do
    [[ $line == missing\ * ]] && fail 1 "splice record names ${line#missing }, not a cell of $TOP_NETLIST"
  done
  for line in "${splices[@]}"; do
    IFS=$'\t' read -r chain group previous spare next <<< "$line"
    echo "splice: chain $chain, top group $group, $spare between $previous and $next"
  done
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
# of both levels takes about 18 minutes at four threads. The activity build
# traces down to the cells' pins (depth 4 from the testbench) and takes about
# 45 minutes at two. Verilator leaves out names that begin with an underscore
# unless told, and many cells are named so. The activity build has its own
# folder, so the check build stays free of tracing.
BUILD_LIMIT=5400
model=$WORK/obj_dir
build_log=$WORK/build.log
trace=()
if [[ $task == activity ]]; then
  model=$WORK/activity/obj_dir
  build_log=$WORK/activity/build.log
  trace=(--trace --trace-depth 4 --trace-underscore --no-trace-params -DSCANSIM_ACTIVITY)
  mkdir -p "$WORK/activity"
fi

echo "scansim: building in $model"
timeout "$BUILD_LIMIT" verilator --binary --timing -O1 -j "$THREADS" --build-jobs "$THREADS" \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "${trace[@]}" \
  --Mdir "$model" --top-module uic_scansim_tb \
  tests/scansim/uic_scansim_tb.sv "$TOP_NETLIST" "$LANE_NETLIST" \
  "$CELLS/sg13g2_udp.v" "$WORK/sg13g2_stdcell_sim.v" \
  "$SRAMS/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$SRAMS/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$SRAMS/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAMS/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build_log" 2>&1
status=$?
(( status == 124 )) && fail 2 "build time-out after $BUILD_LIMIT s"
(( status != 0 )) && fail 2 "build error, see $build_log"
built=$(date +%s)

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
SEED=${SCANSIM_SEED:-1}
RUN_LIMIT=3600
log=$WORK/run.log
options=("+seed=$SEED")

# The activity run shifts bits that alternate from pulse to pulse through the
# chains and dumps VCD over the window of shift pulses that follows, so every
# scan flop toggles on every pulse. The random fill of earlier releases is
# kept for ir-activity-bad. The run log lies beside the VCD, so that a second
# window can run on the same build.
if [[ $task == activity ]]; then
  [[ $WINDOW =~ ^[1-9][0-9]*$ ]] || fail 2 "window $WINDOW is not a count of shift pulses"
  [[ $FILL == alternate || $FILL == random ]] || fail 2 "unknown fill $FILL, not alternate or random"
  VCD=${SCANSIM_VCD:-$WORK/activity/shift.vcd}
  log=$(dirname "$VCD")/run.log
  mkdir -p "$(dirname "$VCD")"
  rm -f "$VCD" "$VCD.cells"
  options+=("+window=$WINDOW" "+activity=$VCD" "+fill=$FILL")
  echo "scansim: running, seed $SEED, activity over $WINDOW shift pulses, $FILL fill"
else
  echo "scansim: running, seed $SEED"
fi

timeout "$RUN_LIMIT" "$model/Vuic_scansim_tb" "${options[@]}" > "$log" 2>&1
status=$?
(( status == 124 )) && fail 2 "simulation time-out after $RUN_LIMIT s"
grep -E '^(chain|flush|capture|unload|shift|window|error)' "$log"
finished=$(date +%s)

if grep -q '^SCANSIM FAIL' "$log"; then
  fail 1 "$(grep -m1 '^SCANSIM FAIL' "$log" | cut -c14-)"
fi
grep -q '^SCANSIM PASS' "$log" || fail 2 "simulation ended without a result, see $log"

# -----------------------------------------------------------------------------
# Lengths against the stitched flop counts
# -----------------------------------------------------------------------------
# The stitching logs give each lane segment and each top group segment, so
# chain j holds four lane segments j and its four top segments.
measured=$(awk '/^chain [0-9]+: length/ { printf "%s ", $4 }' "$log")
if [[ -n $lane_log && -n $top_log ]]; then
  expected=$(awk '
    FNR == NR && /FLW-0912/ { lane[$5 + 0] = $6; next }
    /FLW-0932/ { chain = $4 + 0; printf "%d ", 4 * lane[chain] + $5 + $6 + $7 + $8 }' \
    "$lane_log" "$top_log")
  if (( ${#splices[@]} )); then
    stitched=$expected
    expected=$(printf '%s\n' "${splices[@]}" | awk -v stitched="$stitched" '
      { added[$1 + 0]++ }
      END { count = split(stitched, length_of, " ")
            for (chain = 0; chain < count; chain++) printf "%d ", length_of[chain + 1] + added[chain] }')
    names=$(printf '%s\n' "${splices[@]}" | awk -F'\t' '{ printf "%s%s on chain %s", (NR > 1 ? ", " : ""), $4, $1 }')
    if [[ $measured != "$expected" ]]; then
      fail 1 "lengths ${measured% }, stitched flops ${stitched% } with the splices ($names) give ${expected% }"
    fi
    echo "lengths: equal to the stitched flop counts with the splices ($names)"
  else
    if [[ $measured != "$expected" ]]; then
      fail 1 "lengths $measured, stitched flops $expected"
    fi
    echo "lengths: equal to the stitched flop counts"
  fi
elif (( ${#splices[@]} )); then
  fail 2 "stitching logs not found, the splice record cannot be checked"
else
  echo "lengths: stitching logs not found, not compared"
fi

# -----------------------------------------------------------------------------
# Toggles over the activity window
# -----------------------------------------------------------------------------
# The cell checksums go beside the VCD only once the window has passed,
# because ir_shift.py refuses a VCD without them.
if [[ $task == activity ]]; then
  [[ -s $VCD ]] || fail 2 "no activity written to $VCD"
  chain_flops=$(awk '/^chain [0-9]+: length/ { sum += $4 } END { print sum + 0 }' "$log")
  python3 scripts/shift_toggles.py --vcd "$VCD" --lane-netlist "$LANE_NETLIST" --top-netlist "$TOP_NETLIST" \
    --pulses "$WINDOW" --chain-flops "$chain_flops"
  status=$?
  (( status == 1 )) && fail 1 "scan flops without a toggle on every shift pulse, see ${VCD%.vcd}.toggles.txt"
  (( status != 0 )) && fail 2 "toggle check stopped with status $status"
  checked=$(date +%s)

  lane_cells=$(cat "$LANE_NETLIST.cells") && top_cells=$(cat "$TOP_NETLIST.cells") \
    || fail 2 "no cell checksum beside the netlists"
  printf 'uic_lane %s\nuic_top %s\n' "$lane_cells" "$top_cells" > "$VCD.cells"
  echo "scansim: PASS activity in $VCD (build $(( built - started )) s, run $(( finished - built )) s," \
       "toggle check $(( checked - finished )) s)"
else
  echo "scansim: PASS lengths ${measured% } (build $(( built - started )) s, run $(( finished - built )) s)"
fi
