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
# A unit case listed in tests/unit/pending stays in its bench as a known
# miss: the step passes when exactly the listed cases of that bench fail,
# and fails on any other failure or on a listed case that passes.
unit_bench() {
  local runner=$1
  local name
  name=$(basename "$runner" .sh)
  name=${name#run_}
  local log=build/unit_logs/$name.log
  mkdir -p build/unit_logs
  bash "$runner" > "$log" 2>&1
  local status=$?
  tail -n 3 "$log"
  local listed
  listed=$(awk -v bench="$name" '$1 == bench { print $2 }' tests/unit/pending | sort)
  if [ -z "$listed" ]; then
    return $status
  fi
  local failing
  failing=$(sed -n 's/^FAIL \([^ ]*\).*/\1/p' "$log" | sort -u)
  if [ "$failing" != "$listed" ]; then
    echo "listed misses: $(echo $listed); failing cases: $(echo $failing)"
    return 1
  fi
  echo "only the listed misses fail: $(echo $listed)"
}

for runner in tests/unit/run_*.sh; do
  [ -e "$runner" ] || continue
  step "unit $(basename "$runner" .sh)" unit_bench "$runner"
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
