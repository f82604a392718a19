#!/usr/bin/env bash
# Checks run on every landing. Each step logs to build/ci/STEP.log.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
export TMPDIR=/tmp

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# Sign-off verdicts other than PASS, OPEN or PARTIAL fail the step
verdict() {
  local log=$1
  shift
  "$@" >"$log" 2>&1
  local status=$?
  tail -n 40 "$log"
  [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

# Reference model and the committed cases
step model python3 model/test_model.py
step cases python3 model/make_cases.py --check

# Unit benches
step tile-unit bash tb/unit/run_tile.sh
step cfg-unit bash tb/unit/run_cfg.sh

# Sign-off: lock, design, bench, coverage and mutants at both levels
step signoff-top verdict build/ci/signoff-top.out \
  signoff run signoff/nlm_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff/nlm_top
step signoff-tile verdict build/ci/signoff-tile.out \
  signoff run signoff/nlm_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff/nlm_tile

# Release 1.2: the patched copy of the sources and the ECO configuration's
# function checks
step eco-source eco/run.sh source
step signoff-eco verdict build/ci/signoff-eco.out \
  signoff run signoff/nlm_top_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff/nlm_top_eco
step four-state-eco bash scripts/four_state/run.sh --rtl build/nlm_top_eco/source/rtl nlm_top rtl

# Tile from a clean build through placement, with the floorplan and scan checks
step flow-tile make ci-flow
step flow-tile-views env LEVEL=nlm_tile VIEW_SOURCE=8_detail_place \
  openroad -no_init -no_splash -exit -threads 4 flow/views.tcl
step flow-top-synth flow/run.sh nlm_top 1_synth

# Constraints on the placed tile and the synthesized top
step early-tile verdict build/ci/early-tile.out \
  signoff run signoff/nlm_tile.toml --early build/nlm_tile/8_detail_place.odb -j 8 --out build/ci/signoff/nlm_tile.early
step early-top verdict build/ci/early-top.out \
  signoff run signoff/nlm_top.toml --early build/nlm_top/1_synth.v -j 8 --out build/ci/signoff/nlm_top.early

# Own checks on the placed tile, and their bad-input tests
step scan-shift-tile bash scripts/scan_shift/run.sh nlm_tile
step scan-shift-selftest bash scripts/scan_shift/run.sh --self-test nlm_tile
step four-state-tile bash scripts/four_state/run.sh nlm_tile rtl build/nlm_tile/1_synth.v
step four-state-top bash scripts/four_state/run.sh nlm_top rtl build/nlm_top/1_synth.v
step four-state-selftest bash scripts/four_state/run.sh --self-test nlm_tile rtl build/nlm_tile/1_synth.v
step hier-selftest bash scripts/hier/self_test.sh

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
