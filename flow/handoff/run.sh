#!/usr/bin/env bash
# Hand-off views of both levels from the final databases of HANDOFF_STAGE
set -euo pipefail

stage=${HANDOFF_STAGE:?HANDOFF_STAGE names the final stage, such as 13_eco}
export HANDOFF_STAGE=$stage
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
out=build/handoff
logs=build/handoff_work/logs

for level in nlm_tile nlm_top; do
  for ext in odb v gds def; do
    if [ ! -f "build/$level/$stage.$ext" ]; then
      echo "handoff: build/$level/$stage.$ext is missing, run the flow through $stage first" >&2
      exit 1
    fi
  done
done

rm -rf "$out" "$logs"
mkdir -p "$out/nlm_tile" "$out/nlm_top" "$logs"

# Runs one OpenROAD script with the given environment, logged and timed
run() {
  local name=$1 script=$2
  shift 2
  local log=$logs/$name.log start=$SECONDS
  echo "handoff $name: running, log in $log"
  if ! env "$@" openroad -no_init -no_splash -exit -threads 4 "$script" > "$log" 2>&1; then
    echo "handoff $name: failed, see $log" >&2
    tail -5 "$log" >&2
    exit 1
  fi
  echo "handoff $name: done in $(( SECONDS - start )) s"
}

# Tile
run tile_abstract flow/handoff/abstract.tcl LEVEL=nlm_tile
run tile_parasitics flow/handoff/parasitics.tcl LEVEL=nlm_tile
for corner in slow fast; do
  for mode in func shift; do
    run tile_liberty_${corner}_$mode flow/handoff/liberty.tcl LEVEL=nlm_tile HANDOFF_CORNER=$corner HANDOFF_MODE=$mode
  done
done
run tile_sdc_func flow/handoff/sdc.tcl LEVEL=nlm_tile HANDOFF_MODE=func
run tile_sdc_shift flow/handoff/sdc.tcl LEVEL=nlm_tile HANDOFF_MODE=shift
cp "build/nlm_tile/$stage.gds" "$out/nlm_tile/nlm_tile.gds"
cp "build/nlm_tile/$stage.v" "$out/nlm_tile/nlm_tile.v"

# Top, whose SDC resolves against the tile's new timing views
run top_parasitics flow/handoff/parasitics.tcl LEVEL=nlm_top
run top_sdc_func flow/handoff/sdc.tcl LEVEL=nlm_top HANDOFF_MODE=func
run top_sdc_shift flow/handoff/sdc.tcl LEVEL=nlm_top HANDOFF_MODE=shift
cp "build/nlm_top/$stage.gds" "$out/nlm_top/nlm_top.gds"
cp "build/nlm_top/$stage.v" "$out/nlm_top/nlm_top.v"

# Manifest
{
  echo "Hand-off views from build/nlm_tile/$stage and build/nlm_top/$stage (routed, extracted with"
  echo "OpenRCX, capacitance scaled by 1.12 at slow and 0.88 at fast). None rests on placement estimates."
  echo "The tile's Liberty views nlm_tile_CORNER.lib are of the func mode, with scan_en and test_mode"
  echo "held at 0, and nlm_tile_CORNER_shift.lib of the shift mode. Their setup and hold arcs"
  echo "carry the 5% derates, and every data input is bounded to the slew of the slow view."
  echo
  for file in "$out"/nlm_tile/* "$out"/nlm_top/*; do
    printf '%-32s %10d  %s\n' "${file#$out/}" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -c1-16)"
  done
} > "$out/manifest.txt"
