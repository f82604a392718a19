#!/usr/bin/env bash
# The twenty worst setup and hold endpoints of two tops in both modes, as
# sign-off timed them (its sta.tsv of each mode and corner).
# Usage: path_table.sh [BEFORE_RUN AFTER_RUN OUT BEFORE_LABEL AFTER_LABEL], by
# default release 1.1's top and release 1.2's ECO top.
set -euo pipefail

before=${1:-build/signoff/nlm_top}
after=${2:-build/signoff/nlm_top_eco}
out=${3:-build/nlm_top_eco/reports/paths.txt}
before_label=${4:-release 1.1}
after_label=${5:-ECO}
mkdir -p "$(dirname $out)"

# worst RUN MODE CORNER SIDE: slack, endpoint and startpoint, worst first
worst() {
  local table=$1/timing/$2/$3/sta.tsv
  [ -s "$table" ] || { echo "path_table: missing $table" >&2; exit 1; }
  awk -F'\t' -v side=$4 '$1 == "slack" && $2 == side { printf "%8.3f  %s <- %s\n", $5, $6, $7 }' "$table" \
    | sort -g | head -20
}

{
  for mode in func shift; do
    for check in "setup slow_1p08V_125C max" "hold fast_1p32V_m40C min"; do
      set -- $check
      echo "$mode, $1 at $2: $before_label | $after_label"
      paste -d'|' <(worst "$before" $mode $2 $3) <(worst "$after" $mode $2 $3)
      echo
    done
  done
} > $out.new
[ $(grep -c '|' $out.new) -ge 80 ] || { echo "path_table: fewer than 20 endpoints in a table" >&2; exit 1; }
mv $out.new $out
echo "path_table: written to $out"
