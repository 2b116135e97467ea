#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# antenna_gds.sh : kit antenna deck on a GDS, diffusion joined per layer
# -----------------------------------------------------------------------------
# Usage: antenna_gds.sh GDS TOPCELL FOLDER [THREADS]
#
# The kit's deck lets a diffusion anywhere on a net protect every gate of it,
# and sets the diode flag of a gate from the whole net. A gate is charged by
# each layer while only the layers up to that one are built, so the run-time
# copy below counts a driver's or diode's diffusion only where the metal up
# to the layer joins it, and drops the net-wide flag.
set -u

if [ $# -lt 3 ]; then
  echo "usage: antenna_gds.sh GDS TOPCELL FOLDER [THREADS]" >&2
  exit 2
fi
gds=$1
top=$2
out=$3
threads=${4:-8}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
repo=$(cd "$(dirname "$0")/.." && pwd)

for file in "$gds" "$decks/antenna.drc"; do
  if [ ! -f "$file" ]; then
    echo "antenna: FAIL, no file $file"
    exit 1
  fi
done
command -v klayout > /dev/null || { echo "antenna: FAIL, klayout not found"; exit 1; }

# KLayout writes a relative report path beside the input, so the folder is
# made absolute
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/antenna.log"

# Run-time copy of the deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
changed=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>')
if [ "$changed" != 4 ]; then
  echo "antenna: FAIL, the deck copy changed $changed lines, 4 expected (kit deck not as known)"
  exit 1
fi

start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/antenna.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status != 0 ]; then
  tail -5 "$out/antenna.log"
  echo "antenna: FAIL, klayout ended with status $status after $seconds s"
  exit 1
fi
python3 "$repo/scripts/antenna_check.py" "$out/antenna.lyrdb" --log "$out/antenna.log" --seconds "$seconds"
