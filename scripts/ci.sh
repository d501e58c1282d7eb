#!/usr/bin/env bash
# ============================================================================
# ci.sh   Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
mkdir -p build/ci
rm -f build/ci/*.status

# Each step writes its log and a status line. Independent groups run side by
# side, each with a pinned share of the machine's 15 cores.
step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS ${name} ($((SECONDS - start)) s)" >"build/ci/${name}.status"
  else
    echo "FAIL ${name} ($((SECONDS - start)) s)" >"build/ci/${name}.status"
  fi
}

steps=()
group() {
  local name
  for name in "$@"; do steps+=("$name"); done
}

# Model, lock and the checks that must reject their bad inputs
quick() {
  step model_tests python3 -m pytest -q tests/test_model.py
  step signoff_lock signoff lock
  step refine_floorplan_check_catches_bad make check-floorplan-refine-bad
  step top_floorplan_check_catches_bad make check-floorplan-top-bad
  step own_checks_catch_bad make checks-bad
  step handoff_check_catches_bad make handoff-check-bad
}
group model_tests signoff_lock refine_floorplan_check_catches_bad top_floorplan_check_catches_bad \
  own_checks_catch_bad handoff_check_catches_bad

# Function: lock, design, bench, coverage and mutants at both levels
top_function() {
  step signoff_top_function signoff run signoff/fme_top.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_fme_top -j 5
}
refine_function() {
  step signoff_refine_function signoff run signoff/fme_refine.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_fme_refine -j 3
}
group signoff_top_function signoff_refine_function

# Flow of the partition through global placement, its floorplan check, and
# the constraints and taps before routing at both levels
refine_flow() {
  step refine_flow make THREADS=5 ci-flow
  step refine_early signoff run signoff/fme_refine.toml --early build/fme_refine/4_gpl.odb \
    --out build/ci/early_fme_refine -j 5
}
top_early() {
  step top_synth make top-synth
  step top_early signoff run signoff/fme_top.toml --early build/fme_top/1_synth.v --out build/ci/early_fme_top -j 2
}
group refine_flow refine_early top_synth top_early

# One-line RTL faults that the top-level testbench must catch, and the script
# that shows it failing on a fault that no run can catch
bench_faults() {
  step bench_catches_faults make BENCH_FAULT_JOBS=2 bench-faults
  step bench_faults_check_catches_bad make BENCH_FAULT_JOBS=2 bench-faults-bad
}
group bench_catches_faults bench_faults_check_catches_bad

# The platform is built once, before the groups share it.
step platform make platform

quick &
top_function &
refine_function &
refine_flow &
top_early &
bench_faults &
wait

passed=0
failed=0
failures=()
for name in platform "${steps[@]}"; do
  status="build/ci/${name}.status"
  if [ ! -f "$status" ]; then
    echo "FAIL ${name} (no status written)"
    failed=$((failed + 1))
    failures+=("$name")
    continue
  fi
  cat "$status"
  if grep -q '^PASS' "$status"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 25 "build/ci/${name}.log" | sed 's/^/    /'
  fi
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
