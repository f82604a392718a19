#!/usr/bin/env bash
# Each bad input must make check_floorplan fail on the item it breaks.
set -uo pipefail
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
