#!/usr/bin/env bash
# Builds the nlm_top smoke testbench in Verilator and runs it on frame cases.
# Usage: run_top.sh [case.hex ...]   (default: the frame cases in tests/cases)
# TILE_MODEL=file.sv replaces rtl/tile with a model of nlm_tile.
# The clock gate is simulated with a plain latch model, because Verilator
# misses the first edge of the kit's UDP latch.
# Each case runs twice, with an always-ready sink and then with input gaps,
# random output stalls and one long stall. RUN_ARGS replaces the two runs by
# one run with the given plusargs, for example "+ready=60 +gaps=30".
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/top_unit"
kit="${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref"
mkdir -p "$build"

if [ -n "${TILE_MODEL:-}" ]; then
  tile=("$TILE_MODEL")
else
  tile=("$root"/rtl/tile/*.sv)
fi

verilator --binary --timing --assert -j 4 \
  --timescale 1ns/1ps -DFUNCTIONAL \
  --x-assign unique --x-initial unique \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-PINMISSING \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-INITIALDLY -Wno-LATCH \
  --top-module top_smoke_tb \
  --Mdir "$build/obj" \
  "$root/tb/unit/sg13g2_slgcp_1_model.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$root"/rtl/common/*.sv \
  "${tile[@]}" \
  "$root"/rtl/top/*.sv \
  "$root/tb/unit/top_smoke_tb.sv" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    echo "FAIL: build"
    exit 1
  }

if [ $# -eq 0 ]; then
  set -- $(ls "$root"/tests/cases/*.hex 2>/dev/null | grep -v -e tile_ -e /format.hex || true)
fi
if [ $# -eq 0 ]; then
  echo "FAIL: no frame cases found"
  exit 1
fi

passed=0
failed=0
if [ -n "${RUN_ARGS:-}" ]; then
  settings=("$RUN_ARGS")
else
  settings=("" "+ready=60 +gaps=30 +stall_at=20 +stall_cycles=800 +seed=2")
fi
for case_file in "$@"; do
  name=$(basename "$case_file" .hex)
  for index in "${!settings[@]}"; do
    log="$build/$name.$index.log"
    # shellcheck disable=SC2086
    if "$build/obj/Vtop_smoke_tb" +case="$case_file" ${settings[$index]} \
         +verilator+rand+reset+2 > "$log" 2>&1 &&
       grep -q '^PASS' "$log"; then
      passed=$((passed + 1))
      echo "pass $name ${settings[$index]}"
      grep -h '^rate' "$log" | sed 's/^/  /' || true
    else
      failed=$((failed + 1))
      echo "fail $name ${settings[$index]}"
      grep -E 'FAIL|Assertion|Error' "$log" | head -8 || true
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
