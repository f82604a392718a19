#!/usr/bin/env bash
# Spare cells on the routed top. Each step reruns only when the hash of its
# inputs differs from the stamp of its last run.
set -euo pipefail

build=build/nlm_top_spares
release=build/nlm_top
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
  key=$(hash_of "$@" spares/run.sh)
  stamp=$build/$name.stamp
  if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
    echo "nlm_top_spares $name: up to date"
    return 1
  fi
  rm -f "$stamp"
  echo "nlm_top_spares $name: running, log in $build/logs/$name.log"
  started=$(date +%s)
  return 0
}

done_step() {
  echo "$key" > "$build/$1.stamp"
  echo "nlm_top_spares $1: done in $(( $(date +%s) - started )) s"
}

openroad_step() {
  local name=$1 script=$2
  LEVEL=nlm_top openroad -no_init -no_splash -exit -threads 4 $script > $build/logs/$name.log 2>&1 \
    || { echo "nlm_top_spares $name: failed, see $build/logs/$name.log" >&2; tail -5 $build/logs/$name.log >&2; exit 1; }
}

# Spare clusters, their ties and route on the top's final database
if step spares $release/13_final.stamp $release/13_final.odb spares/spares.tcl flow/common.tcl flow/nlm_top/settings.tcl; then
  openroad_step spares spares/spares.tcl
  done_step spares
fi
[ "$target" = spares ] && exit 0

# DEF, netlist, GDS and extraction
if step final $build/spares.stamp spares/final.tcl flow/common.tcl flow/nlm_top/settings.tcl \
     constraints/nlm_top.func.sdc; then
  openroad_step final spares/final.tcl
  done_step final
fi
