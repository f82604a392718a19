#!/usr/bin/env bash
# Build the nlm_top bench with Verilator and run its runs. Usage: run_bench.sh [test ...]
set -uo pipefail

# RTL and bench from beside this script, cases from the project root above it,
# so that a copy of the sources under build/ runs its own RTL on the same cases
sources=$(cd "$(dirname "$0")/.." && pwd)
root=$sources
while [ ! -d "$root/tests/cases" ] && [ "$root" != / ]; do
  root=$(dirname "$root")
done
[ -d "$root/tests/cases" ] || { echo "no tests/cases above $sources"; exit 1; }
cd "$root"
if [ "$sources" = "$root" ]; then
  build=${BENCH_BUILD:-build/bench}
else
  build=${BENCH_BUILD:-$sources/bench}
fi
period_ns=7.518
kit=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref

runs=(
  "+test=workload"
  "+test=basic +seed=1"
  "+test=blocks +seed=2"
  "+test=wide +seed=3"
  "+test=pass2_off +seed=4"
  "+test=black +seed=5"
  "+test=flat +seed=6"
  "+test=stalls +seed=7"
  "+test=frames +seed=8"
  "+test=resets +seed=9"
  "+test=apb"
  "+test=input +seed=10"
)

# Design sources, or a replacement list in BENCH_DUT
if [ -n "${BENCH_DUT:-}" ]; then
  dut=($BENCH_DUT)
else
  dut=("$sources"/rtl/common/*.sv "$sources"/rtl/tile/*.sv "$sources"/rtl/top/*.sv
       "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
       "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
  if [ -f "$sources/tb/unit/sg13g2_slgcp_1_model.v" ]; then
    dut+=("$sources/tb/unit/sg13g2_slgcp_1_model.v")
  else
    dut+=(-v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
  fi
fi

mkdir -p "$build"
echo "building in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -DFUNCTIONAL \
       --top-module nlm_top_tb --Mdir "$build/obj" -o nlm_top_tb \
       "$sources/tb/nlm_top_tb.sv" "${dut[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=${run#+test=}
  name=${name%% *}
  if [ $# -gt 0 ] && [[ ! " $* " == *" $name "* ]]; then continue; fi
  log="$build/$name.log"
  start=$(date +%s.%N)
  "$build/obj/nlm_top_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator appends its own report lines, which start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  cycles=$(grep -m 1 -o '^cycles [0-9]*' "$log" | cut -d' ' -f2)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  printf '%-10s %-5s %8s cycles %6.2f s  %s\n' "$name" "$result" "${cycles:-?}" "$seconds" \
         "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  [ $result = pass ] || grep -m 5 -E 'ERROR|BENCH FAIL|%Error' "$log" | sed 's/^/    /'
done
printf 'all runs %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
