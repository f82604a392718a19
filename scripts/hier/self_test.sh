#!/usr/bin/env bash
# Runs the self-test of every hierarchy check from the project's root.
cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-python3}
passed=0
failed=0
for check in flat_timing clock_tree clock_slew hold_buffers utilization channels tm2_spacing antenna_strict; do
  if [ "$check" = tm2_spacing ] || [ "$check" = antenna_strict ]; then
    command=("$python" scripts/hier/$check.py --self-test)
  else
    command=(sh scripts/hier/$check.tcl --self-test)
  fi
  if "${command[@]}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
