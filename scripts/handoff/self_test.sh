#!/usr/bin/env bash
# Bad copies of the hand-off views, each of which its check must reject
set -uo pipefail

handoff=${1:-build/handoff}
work=build/handoff_work/selftest
python=${PYTHON_EXE:-python3}
lef=$handoff/nlm_tile/nlm_tile.lef
gds=$handoff/nlm_tile/nlm_tile.gds

for file in "$lef" "$gds" "$handoff/nlm_tile/nlm_tile_slow.lib" "$handoff/nlm_top/nlm_top.v"; do
  if [ ! -f "$file" ]; then
    echo "handoff self-test: CANNOT RUN: missing $file (make handoff first)"
    exit 2
  fi
done
rm -rf "$work"
mkdir -p "$work"
failed=0
cases=0

# Runs one case: label, expected status, pattern the output must hold, command
expect() {
  local label=$1 status=$2 pattern=$3
  shift 3
  local log=$work/$label.log got=0
  "$@" > "$log" 2>&1 || got=$?
  local verdict=ok
  if [ "$got" != "$status" ] || ! grep -Eq -- "$pattern" "$log"; then
    verdict=WRONG
    failed=$((failed + 1))
  fi
  cases=$((cases + 1))
  printf '  %-18s expected %d, got %d, %s: %s\n' "$label" "$status" "$got" "$verdict" "$(tail -1 "$log")"
}

# LEF copies
# col_out_data[2] one Metal3 track up (0.42 um), and half a track up
"$python" - "$lef" "$work" <<'EOF'
import re
import sys

lef, work = sys.argv[1], sys.argv[2]
text = open(lef).read()
block = re.search(r"  PIN col_out_data\[2\]\n.*?END col_out_data\[2\]\n", text, re.S).group(0)

def moved(step):
    return re.sub(r"(RECT\s+\S+ )(\S+) (\S+) (\S+) ;",
                  lambda m: f"{m.group(1)}{float(m.group(2)) + step:.3f} {m.group(3)} {float(m.group(4)) + step:.3f} ;",
                  block)

open(f"{work}/track_up.lef", "w").write(text.replace(block, moved(0.42)))
open(f"{work}/half_track.lef", "w").write(text.replace(block, moved(0.21)))
open(f"{work}/no_pin.lef", "w").write(text.replace(block, ""))
polygon = block.replace("PORT\n", "PORT\n      LAYER Metal3 ;\n        POLYGON 964 64.16 964.8 64.16 964.8 64.36 964 64.36 ;\n", 1)
open(f"{work}/polygon.lef", "w").write(text.replace(block, polygon))
EOF

pins="scripts/handoff/lef_pins.py --gds $gds --def ${HANDOFF_DEF:-build/nlm_tile/${HANDOFF_STAGE:-13_eco}.def}"
expect good 0 'PASS' "$python" $pins --lef "$lef"
expect track_up 1 'col_out_data\[2\]: Metal3 rectangle .* has no 30/2 shape' "$python" $pins --lef "$work/track_up.lef"
expect half_track 1 'col_out_data\[2\]: Y = [0-9.]+ is off the Metal3 tracks' "$python" $pins --lef "$work/half_track.lef"
expect no_pin 1 "labels a pin 'col_out_data\[2\]' that the LEF lacks" "$python" $pins --lef "$work/no_pin.lef"
expect polygon 2 'CANNOT RUN: .*unparsed line .POLYGON' "$python" $pins --lef "$work/polygon.lef"
expect no_gds 2 'CANNOT RUN: missing' "$python" scripts/handoff/lef_pins.py --lef "$lef" --gds "$work/none.gds"

# Timing view copies
# The fast view replaced by the slow one: the hazard of writing every corner
# in one session, which hides hold misses at the top
views=$work/slow_as_fast
mkdir -p "$views/nlm_tile" "$views/nlm_top" "$work/no_spef/nlm_tile" "$work/no_spef/nlm_top"
for file in "$handoff"/nlm_tile/* "$handoff"/nlm_top/*; do
  level=$(basename "$(dirname "$file")")
  ln -s "$(realpath "$file")" "$views/$level/$(basename "$file")"
  case $file in
    *nlm_top_fast.spef) ;;
    *) ln -s "$(realpath "$file")" "$work/no_spef/$level/$(basename "$file")" ;;
  esac
done
ln -sf "$(realpath "$handoff/nlm_tile/nlm_tile_slow.lib")" "$views/nlm_tile/nlm_tile_fast.lib"
expect slow_as_fast 1 'miss: func fast hold: .* Liberty optimistic by' \
  env HIER_FOLDER=$work/liberty_slow_as_fast scripts/handoff/liberty_timing.tcl --handoff "$views" \
  --constraints "$views/nlm_top" --corners fast --modes func --report "$work/slow_as_fast.txt"
expect no_spef 2 'CANNOT RUN: .*missing .*nlm_top_fast.spef' \
  env HIER_FOLDER=$work/liberty_no_spef scripts/handoff/liberty_timing.tcl --handoff "$work/no_spef" \
  --constraints "$work/no_spef/nlm_top" --corners fast --modes func --report "$work/no_spef.txt"

if [ "$failed" -ne 0 ]; then
  echo "handoff self-test: FAIL: $failed of $cases cases"
  exit 1
fi
echo "handoff self-test: PASS: $cases cases"
