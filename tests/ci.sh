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

check function  signoff_only build/ci/function -j 12 --only lock,design,bench,coverage,mutants
check flow      make ci-flow
check floorplan make check_floorplan
check equiv     make equiv
check early     signoff_only build/ci/early -j 8 --early build/flow/5_place.def

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
