#!/usr/bin/env bash
# Runs one level's stages in order up to the one named, each only when the
# hash of its inputs differs from the stamp left by its last run.
set -euo pipefail

level=$1
target=$2
build=build/$level
export LEVEL=$level
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
# build/ is a link into /var/cache, whose target a fresh machine may lack.
if [ -L build ] && [ ! -d build/ ]; then
  mkdir -p "$(readlink build)"
fi
mkdir -p "$build/logs"

case $level in
  nlm_tile) stages="1_synth 2_floorplan 3_pins 5_scan 6_power 7_global_place 8_detail_place 9_cts 10_global_route 11_detail_route 12_eco 13_final 14_views" ;;
  nlm_top)  stages="1_synth 2_floorplan 3_pins 4_macros 5_scan 6_power 7_global_place 8_detail_place 9_cts 10_global_route 11_detail_route 12_eco 13_final" ;;
  *) echo "unknown level $level" >&2; exit 2 ;;
esac

script_of() {
  local stage=${1#*_}
  if [ -f "flow/$level/$stage.tcl" ]; then echo "flow/$level/$stage.tcl"; else echo "flow/$stage.tcl"; fi
}

hash_of() {
  sha256sum "$@" | sha256sum | cut -c1-16
}

rtl_files() {
  local dir=tile
  [ "$level" = nlm_top ] && dir=top
  ls rtl/common/*.sv rtl/$dir/*.sv 2>/dev/null | sort
}

previous=""
for stage in $stages; do
  case $stage in
    1_synth)
      # config.mk may name a script of the level's own that synthesis runs
      inputs="flow/$level/config.mk $(ls flow/$level/memories.tcl 2>/dev/null) $(rtl_files) constraints/$level.*.sdc"
      [ "$level" = nlm_top ] && inputs="$inputs build/nlm_tile/nlm_tile.lef build/nlm_tile/nlm_tile_slow.lib build/nlm_tile/nlm_tile_fast.lib"
      ;;
    *)
      inputs="$previous flow/common.tcl flow/$level/settings.tcl $(script_of $stage) constraints/$level.*.sdc"
      case $stage in
        5_scan|7_global_place) inputs="$inputs flow/scan_chains.tcl" ;;
        14_views) inputs="$inputs flow/tile_view.tcl" ;;
      esac
      [ "$level" = nlm_top ] && inputs="$inputs build/nlm_tile/nlm_tile.lef build/nlm_tile/nlm_tile_slow.lib build/nlm_tile/nlm_tile_fast.lib"
      ;;
  esac
  stamp=$build/$stage.stamp
  key=$(hash_of $inputs flow/run.sh)
  if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
    echo "$level $stage: up to date"
  else
    rm -f "$stamp"
    start=$(date +%s)
    log=$build/logs/$stage.log
    echo "$level $stage: running, log in $log"
    export PREVIOUS_STAGE=$(basename "${previous%.stamp}")
    if [ "$stage" = 1_synth ]; then
      orfs="make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/$level/config.mk WORK_HOME=$build NUM_CORES=4"
      $orfs clean_synth > "$log" 2>&1
      $orfs synth >> "$log" 2>&1 \
        || { echo "$level $stage: failed, see $log" >&2; grep -m5 ERROR "$log" >&2; exit 1; }
      cp "$build/results/ihp-sg13g2/$level/base/1_synth.odb" "$build/1_synth.odb"
      cp "$build/results/ihp-sg13g2/$level/base/1_2_yosys.v" "$build/1_synth.v"
      cp "$build/reports/ihp-sg13g2/$level/base/synth_stat.txt" "$build/logs/1_synth.stat.txt"
    else
      openroad -no_init -no_splash -exit -threads 4 "$(script_of $stage)" > "$log" 2>&1 \
        || { echo "$level $stage: failed, see $log" >&2; tail -5 "$log" >&2; exit 1; }
    fi
    echo "$key" > "$stamp"
    echo "$level $stage: done in $(( $(date +%s) - start )) s"
  fi
  previous=$stamp
  [ "$stage" = "$target" ] && exit 0
done
[ "$target" = all ] || { echo "no stage $target for $level" >&2; exit 2; }
