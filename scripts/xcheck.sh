#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# xcheck.sh : four-state unknown-output check of uic_top
# -----------------------------------------------------------------------------
set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
source_root=$repo
build=$repo/build/xcheck
limit=600
design=$repo/designs/uic_top.json
bench=$repo/tests/xcheck/uic_xcheck_tb.sv

# -d and -b take the design file and testbench of a patched copy
while getopts "r:o:t:d:b:" option; do
  case $option in
    r) source_root=$(cd "$OPTARG" && pwd) || exit 2 ;;
    o) build=$OPTARG ;;
    t) limit=$OPTARG ;;
    d) design=$(realpath "$OPTARG") || exit 2 ;;
    b) bench=$(realpath "$OPTARG") || exit 2 ;;
    *) echo "usage: xcheck.sh [-r source root] [-o build folder] [-t seconds] [-d design file] [-b testbench]" >&2
       exit 2 ;;
  esac
done

start=$SECONDS

# Status 1 is kept for unknown or wrong outputs and 2 for a check that could
# not run, so that a broken run is never taken for a detected fault.
finish() {
  echo "xcheck: $2 ($((SECONDS - start)) s)"
  exit "$1"
}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
memories=$kit/sg13g2_sram/verilog

rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || finish 2 "FAIL cannot read $design"
macros=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design") \
  || finish 2 "FAIL cannot read $design"

mkdir -p "$build" || finish 2 "FAIL cannot create $build"
list=$build/files.f

{
  echo "+timescale+1ns/1ps"
  echo "+define+FUNCTIONAL"
  echo "$bench"
  for file in $rtl; do
    echo "$source_root/$file"
  done
  for macro in $macros; do
    case $macro in
      RM_IHPSG13_*) echo "$memories/$macro.v" ;;
    esac
  done
  echo "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
} > "$list"

while read -r file; do
  case $file in
    +*) ;;
    *) [ -f "$file" ] || finish 2 "FAIL missing file $file" ;;
  esac
done < "$list"

# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------
timeout "$limit" iverilog -g2012 -s uic_xcheck_tb -o "$build/xcheck.vvp" -c "$list" \
  > "$build/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && finish 2 "FAIL compile time-out after $limit s"
[ $status -ne 0 ] && finish 2 "FAIL compile error, see $build/compile.log"

# Two limitations are known to leave the results alone: the kit's specify
# paths are not simulated, and always_comb reacts to a whole vector where it
# reads a slice. Any other unsupported construct stops the check.
unsupported=$(grep -n 'sorry:' "$build/compile.log" \
  | grep -v -e 'ifnone with an edge-sensitive path' -e 'constant selects in always_\* processes' \
  | head -n 1)
[ -n "$unsupported" ] && finish 2 "FAIL unsupported construct, see $build/compile.log line ${unsupported%%:*}"

timeout "$limit" vvp -n "$build/xcheck.vvp" > "$build/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && finish 2 "FAIL simulation time-out after $limit s"
[ $status -ne 0 ] && finish 2 "FAIL simulator exit $status, see $build/sim.log"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
summary=$(grep -E '^xcheck: (PASS|FAIL) ' "$build/sim.log" | tail -n 1)
case $summary in
  "xcheck: PASS "*) finish 0 "${summary#xcheck: }" ;;
  "xcheck: FAIL "*) finish 1 "${summary#xcheck: }" ;;
  *)                finish 2 "FAIL no summary, see $build/sim.log" ;;
esac
