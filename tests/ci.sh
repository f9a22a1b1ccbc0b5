#!/bin/bash
# ============================================================================
# ci.sh: landing checks run by the README's test command
# ============================================================================
set -u

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# Run one check, count it, and keep going so that every result is seen.
check() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL"
  fi
}

# The sign-off command's verdict line decides, because --only ends PARTIAL.
signoff_only() {
  local config=signoff/sargasso_xch.toml
  if [ "$1" = "--config" ]; then
    config=$2
    shift 2
  fi
  local out=$1
  shift
  signoff run "$config" --out "$out" "$@" | tee "$out.txt"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  grep -q '^SIGNOFF PARTIAL\|^SIGNOFF OPEN\|^SIGNOFF PASS' "$out.txt" || return 1
  ! grep -q '^FAIL' "$out.txt"
}

mkdir -p build/ci

# The testbench checks run beside the flow, each lane writing its own log,
# and their results are counted when both lanes end.
lane() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
}

function_lane() {
  check function signoff_only build/ci/function -j 13 --only lock,design,bench,coverage,mutants
  echo "$passed $failed$failures" > build/ci/function.result
}

flow_lane() {
  check flow      make ci-flow
  check floorplan make check_floorplan
  check equiv     make equiv
  check fast_grade make bench_fast_grade
  check early     signoff_only build/ci/early -j 8 --early build/flow/5_place.def
  check early_150 signoff_only --config signoff/sargasso_xch_150.toml build/ci/early_150 -j 8 \
    --early build/flow/5_place.def
  echo "$passed $failed$failures" > build/ci/flow.result
}

rm -f build/ci/function.result build/ci/flow.result
lane build/ci/function.log function_lane &
function_pid=$!
lane build/ci/flow.log flow_lane &
flow_pid=$!
wait $function_pid
wait $flow_pid
cat build/ci/function.log build/ci/flow.log

# A lane that ended without its result counts as one failure.
for result in build/ci/function.result build/ci/flow.result; do
  if [ -s "$result" ]; then
    read -r lane_passed lane_failed lane_failures < "$result"
    passed=$((passed + lane_passed))
    failed=$((failed + lane_failed))
    failures="$failures${lane_failures:+ $lane_failures}"
  else
    failed=$((failed + 1))
    failures="$failures $(basename "$result" .result)"
  fi
done

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
