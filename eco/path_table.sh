#!/usr/bin/env bash
# The twenty worst setup and hold paths of release 1.1's top and of the ECO
# top, in both modes, from their sign-off runs. Usage: path_table.sh
# [RELEASE_RUN ECO_RUN], by default build/signoff/nlm_top and
# build/signoff/nlm_top_eco.
set -euo pipefail

before=${1:-build/signoff/nlm_top}
after=${2:-build/signoff/nlm_top_eco}
out=build/nlm_top_eco/reports/paths
mkdir -p $out
table=$out/table.txt
: > $table
for mode in func shift; do
  for corner in slow fast; do
    check=$([ $corner = slow ] && echo setup || echo hold)
    PATHS_RUN=$before PATHS_SDC=constraints/nlm_top.$mode.sdc PATHS_CORNER=$corner \
      PATHS_OUT=$out/before_${mode}_$corner.txt eco/paths.tcl > $out/before_${mode}_$corner.log 2>&1
    PATHS_RUN=$after PATHS_SDC=build/nlm_top_eco/source/constraints/nlm_top.$mode.sdc PATHS_CORNER=$corner \
      PATHS_OUT=$out/after_${mode}_$corner.txt eco/paths.tcl > $out/after_${mode}_$corner.log 2>&1
    for side in before after; do
      [ -s $out/${side}_${mode}_$corner.txt ] || { echo "path_table: no paths for $side $mode $corner" >&2; exit 1; }
    done
    {
      echo "$mode, $check at $corner: release 1.1 | ECO"
      paste -d'|' $out/before_${mode}_$corner.txt $out/after_${mode}_$corner.txt
      echo
    } >> $table
  done
done
echo "path_table: written to $table"
