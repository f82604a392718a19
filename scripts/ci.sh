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

# Steps that run side by side: each writes its status beside its log, and
# collect reports them in the order that they were started.
background=()
started_at=()

start() {
  local name=$1
  shift
  rm -f build/ci/$name.status
  ( "$@" > build/ci/$name.log 2>&1; echo $? > build/ci/$name.status ) &
  background+=("$name:$!")
  started_at+=("$SECONDS")
}

collect() {
  local index=0 entry name pid
  for entry in "${background[@]}"; do
    name=${entry%%:*}
    pid=${entry##*:}
    wait "$pid"
    local log=build/ci/$name.log took=$((SECONDS - ${started_at[$index]}))
    if [ "$(cat build/ci/$name.status 2>/dev/null)" = 0 ]; then
      passed=$((passed + 1))
      echo "PASS  $name (done within $took s)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "FAIL  $name (done within $took s), last lines of $log:"
      tail -n 15 "$log" | sed 's/^/      /'
    fi
    index=$((index + 1))
  done
  background=()
  started_at=()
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

# Sign-off function checks, once for each RTL and bench: the tile with its
# own bench and the top, which the top with spares shares (its lock and
# design are checked on their own). They run side by side with 10 and 4 jobs.
start signoff-top verdict build/ci/signoff-top.out \
  signoff run signoff/nlm_top.toml --only lock,design,bench,coverage,mutants -j 10 --out build/ci/signoff/nlm_top
start signoff-tile verdict build/ci/signoff-tile.out \
  signoff run signoff/nlm_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff/nlm_tile
collect
step signoff-spares verdict build/ci/signoff-spares.out \
  signoff run signoff/nlm_top_spares.toml --only lock,design -j 2 --out build/ci/signoff/nlm_top_spares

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
