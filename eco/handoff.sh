#!/usr/bin/env bash
# Hand-off views of a top that the flow's final stage did not write (release
# 1.2's ECO top, or the top with spares in HANDOFF_TOP), which replace the
# flow's top beside the tile views. The hand-off scripts are run unchanged,
# from a folder in which build/nlm_top/final and constraints/ are that top's
# database and the constraints of the sources in HANDOFF_SOURCE (release
# 1.2's patched copy unless given).
set -euo pipefail

root=$(pwd)
eco=${HANDOFF_TOP:-build/nlm_top_eco}
source=${HANDOFF_SOURCE:-build/nlm_top_eco/source}
out=build/handoff/nlm_top
work=build/handoff_work/eco
logs=build/handoff_work/logs
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

for ext in odb v gds def; do
  [ -f $eco/final.$ext ] || { echo "handoff: $eco/final.$ext is missing, build it first" >&2; exit 1; }
done
[ -f build/handoff/nlm_tile/nlm_tile_slow.lib ] || { echo "handoff: the tile's views are missing" >&2; exit 1; }

# Paths of the release's scripts, mapped onto the ECO
rm -rf $work
mkdir -p $work/build/nlm_top $work/build/nlm_top_eco $logs
for ext in odb v gds def; do
  ln -s $root/$eco/final.$ext $work/build/nlm_top/final.$ext
done
ln -s $root/$source $work/build/nlm_top_eco/source
ln -s $root/$source/constraints $work/constraints
ln -s $root/build/handoff $work/build/handoff
ln -s $root/build/handoff_work $work/build/handoff_work
ln -s $root/flow $work/flow

run() {
  local name=$1 script=$2
  shift 2
  local log=$logs/$name.log start=$SECONDS
  echo "handoff $name: running, log in $log"
  if ! (cd $work && env "$@" openroad -no_init -no_splash -exit -threads 4 "$script" > "$root/$log" 2>&1); then
    echo "handoff $name: failed, see $log" >&2
    tail -5 "$log" >&2
    exit 1
  fi
  echo "handoff $name: done in $(( SECONDS - start )) s"
}

rm -f $out/*
run eco_top_parasitics flow/handoff/parasitics.tcl LEVEL=nlm_top HANDOFF_STAGE=final
run eco_top_sdc_func flow/handoff/sdc.tcl LEVEL=nlm_top HANDOFF_STAGE=final HANDOFF_MODE=func
run eco_top_sdc_shift flow/handoff/sdc.tcl LEVEL=nlm_top HANDOFF_STAGE=final HANDOFF_MODE=shift
cp $eco/final.gds $out/nlm_top.gds
cp $eco/final.v $out/nlm_top.v
if [ -f $eco/spares.txt ]; then
  cp $eco/spares.txt $out/nlm_top.spares.txt
fi

# Manifest
manifest=build/handoff/manifest.txt
{
  grep -v '^nlm_top/' $manifest | sed '/^$/,$d'
  if [ -f $eco/spares.txt ]; then
    echo "The top carries spare cells on its routed database ($eco/final), spare list in nlm_top/nlm_top.spares.txt."
  else
    echo "The top is release 1.2's: the format error ECO on release 1.1's routed top ($eco/final)."
  fi
  echo
  for file in build/handoff/nlm_tile/* $out/*; do
    printf '%-32s %10d  %s\n' "${file#build/handoff/}" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -c1-16)"
  done
} > $manifest.new
mv $manifest.new $manifest
