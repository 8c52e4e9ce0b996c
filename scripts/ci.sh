#!/bin/bash
# Runs each landing check in turn and keeps going after a failure, so that
# one report shows every miss.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# SIGN-OFF FUNCTION CHECKS
step "signoff lock, design, bench, coverage, mutants" \
  signoff run signoff/toe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# OWN TESTS
for runner in tests/unit/run_*.sh; do
  [ -e "$runner" ] || continue
  step "unit $(basename "$runner" .sh)" bash "$runner"
done
step "model tests" python3 -m pytest -q tests/model

# FLOW TO GLOBAL PLACEMENT
step "flow to global placement" make place PLACE_TIMING_DRIVEN=0
step "floorplan check" make check-floorplan PLACE_TIMING_DRIVEN=0
step "floorplan check rejects a damaged placement" make check-floorplan-bad PLACE_TIMING_DRIVEN=0
step "early sign-off on the placed database" make early PLACE_TIMING_DRIVEN=0

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
