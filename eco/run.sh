#!/usr/bin/env bash
# Release 1.2's functional ECO on release 1.1's routed top. Each step reruns
# only when the hash of its inputs differs from the stamp of its last run.
set -euo pipefail

build=build/nlm_top_eco
source=$build/source
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
target=${1:-final}
if [ -L build ] && [ ! -d build/ ]; then
  mkdir -p "$(readlink build)"
fi
mkdir -p $build/logs

hash_of() {
  sha256sum "$@" | sha256sum | cut -c1-16
}

# step NAME INPUTS...: true when NAME must run
step() {
  local name=$1
  shift
  key=$(hash_of "$@" eco/run.sh)
  stamp=$build/$name.stamp
  if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
    echo "nlm_top_eco $name: up to date"
    return 1
  fi
  rm -f "$stamp"
  echo "nlm_top_eco $name: running, log in $build/logs/$name.log"
  started=$(date +%s)
  return 0
}

done_step() {
  echo "$key" > "$build/$1.stamp"
  echo "nlm_top_eco $1: done in $(( $(date +%s) - started )) s"
}

# Patched copy of release 1.1's sources
originals="$(ls rtl/common/*.sv rtl/top/*.sv tb/*.sv constraints/nlm_top.*.sdc | sort)"
if step source $originals eco/*.patch; then
  rm -rf $source
  mkdir -p $source
  cp -r rtl tb constraints $source/
  for patch in eco/*.patch; do
    patch -p1 -d $source --no-backup-if-mismatch < $patch > $build/logs/source.log
  done
  done_step source
fi
[ "$target" = source ] && exit 0

# Synthesis of the patched RTL, with release 1.1's settings
if step synth $build/source.stamp eco/synth.mk flow/nlm_top/config.mk flow/nlm_top/memories.tcl \
     build/nlm_tile/nlm_tile.lef build/nlm_tile/nlm_tile_slow.lib build/nlm_tile/nlm_tile_fast.lib; then
  # ORFS runs its grouped synthesis rule once per target under a parallel
  # make, so it must not join the caller's job server.
  orfs="env -u MAKEFLAGS -u MFLAGS make -f $FLOW_HOME/Makefile DESIGN_CONFIG=eco/synth.mk WORK_HOME=$build/synth NUM_CORES=4"
  $orfs clean_synth > $build/logs/synth.log 2>&1
  $orfs synth >> $build/logs/synth.log 2>&1 \
    || { echo "nlm_top_eco synth: failed, see $build/logs/synth.log" >&2; exit 1; }
  cp $build/synth/results/ihp-sg13g2/nlm_top/base/1_2_yosys.v $build/1_synth.v
  cp $build/synth/reports/ihp-sg13g2/nlm_top/base/synth_stat.txt $build/logs/synth.stat.txt
  done_step synth
fi
[ "$target" = synth ] && exit 0

# The patch: the new and changed registers' logic, taken from the patched
# netlist, and the ECO on release 1.1's final database
if step eco $build/synth.stamp build/nlm_top/13_final.odb eco/patch_cones.py eco/eco.tcl \
     flow/common.tcl flow/nlm_top/settings.tcl $source/constraints/*.sdc; then
  python3 eco/patch_cones.py --release build/nlm_top/1_synth.v --patched $build/1_synth.v \
    --changed u_apb_regs.error_q "u_apb_regs.apb_prdata[3]" --outputs s_axis_tready --out $build/patch.tcl > $build/logs/cones.log
  LEVEL=nlm_top openroad -no_init -no_splash -exit -threads 4 eco/eco.tcl > $build/logs/eco.log 2>&1 \
    || { echo "nlm_top_eco eco: failed, see $build/logs/eco.log" >&2; tail -5 $build/logs/eco.log >&2; exit 1; }
  done_step eco
fi
[ "$target" = eco ] && exit 0

# DEF, netlist, GDS and extraction of the ECO top
if step final $build/eco.stamp eco/final.tcl flow/common.tcl flow/nlm_top/settings.tcl; then
  LEVEL=nlm_top openroad -no_init -no_splash -exit -threads 4 eco/final.tcl > $build/logs/final.log 2>&1 \
    || { echo "nlm_top_eco final: failed, see $build/logs/final.log" >&2; tail -5 $build/logs/final.log >&2; exit 1; }
  done_step final
fi
