#!/usr/bin/env bash
# Each bad input must make check_floorplan fail on the item it breaks.
# With the argument nlm_top_spares the bad inputs are a copy of the spares
# top with a logic flop off its chain and a spare list without one of its
# spare flops (CHECK_DB and SPARE_LIST name others than the level's own).
set -uo pipefail

if [ "${1:-}" = nlm_top_spares ]; then
  export LEVEL=nlm_top_spares
  work=build/checks/nlm_top_spares/check_floorplan
  database=${CHECK_DB:-build/nlm_top_spares/final.odb}
  spare_list=${SPARE_LIST:-build/nlm_top_spares/spares.txt}
  mkdir -p $work
  passed=0
  failed=0
  check() {
    CHECK_DB=$1 SPARE_LIST=$2 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$3" 2>&1
  }

  # The unchanged copy must pass the items that the bad ones break.
  check "$database" "$spare_list" $work/unchanged.log
  if grep -q "^PASS spares" $work/unchanged.log && grep -q "^PASS chains: 0 flops on no chain" $work/unchanged.log; then
    echo "unchanged: spares and chains pass ($(grep -m1 '^PASS spares' $work/unchanged.log))"
  else
    echo "unchanged: the spares or chains item fails already, see $work/unchanged.log"
    exit 1
  fi

  if FAULT=unchained_flop CHECK_DB=$database openroad -no_init -no_splash -exit scripts/check_floorplan_faults.tcl \
       > $work/unchained_flop.log 2>&1; then
    check $work/unchained_flop.odb "$spare_list" $work/unchained_flop.check.log
    status=$?
    expected="FAIL chains: 1 flops on no chain"
    if [ $status != 0 ] && grep -q "^$expected" $work/unchained_flop.check.log; then
      echo "unchained_flop: rejected ($(grep -m1 "^$expected" $work/unchained_flop.check.log))"; passed=$((passed + 1))
    else
      echo "unchained_flop: check_floorplan did not fail with '$expected'"; failed=$((failed + 1))
    fi
  else
    echo "unchained_flop: could not make the bad input"; failed=$((failed + 1))
  fi

  dropped=$(awk '$1 ~ /^spare_c[0-9]+_flop_/ {print $1}' "$spare_list" | tail -1)
  if [ -n "$dropped" ]; then
    awk -v dropped="$dropped" '$1 != dropped' "$spare_list" > $work/spares_short.txt
    check "$database" $work/spares_short.txt $work/spare_list.check.log
    status=$?
    if [ $status != 0 ] && grep -q "^FAIL spares" $work/spare_list.check.log; then
      echo "spare_list: rejected without $dropped ($(grep -m1 '^FAIL spares' $work/spare_list.check.log))"; passed=$((passed + 1))
    else
      echo "spare_list: check_floorplan did not fail on a list without $dropped"; failed=$((failed + 1))
    fi
  else
    echo "spare_list: $spare_list lists no spare_cNN_flop_ line"; failed=$((failed + 1))
  fi
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

export LEVEL=nlm_tile
build=build/nlm_tile
passed=0
failed=0
for fault in pin_side:"FAIL pin sides" broken_chain:"FAIL chains" keep_out:"FAIL keep-outs"; do
  name=${fault%%:*}
  expected=${fault#*:}
  if ! FAULT=$name openroad -no_init -no_splash -exit scripts/check_floorplan_faults.tcl > $build/faults.$name.log 2>&1; then
    echo "$name: could not make the bad input"; failed=$((failed + 1)); continue
  fi
  if CHECK_DB=$build/faults/$name.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $build/faults.$name.check.log 2>&1; then
    echo "$name: check_floorplan passed a bad input"; failed=$((failed + 1))
  elif grep -q "^$expected" $build/faults.$name.check.log; then
    echo "$name: rejected ($(grep -m1 "^$expected" $build/faults.$name.check.log))"; passed=$((passed + 1))
  else
    echo "$name: check_floorplan failed without '$expected'"; failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
