#!/bin/bash
# Builds and checks the three Murphi models, then copies that must fail: the
# stream model with the first rollback rules and with each half of the
# write-back rule undone, the pipeline model without the other-row check,
# without the hold and with its wait bound one cycle lower, and the sources
# model with each bound one cycle lower. Every check runs, and the script
# fails if any of them failed.
set -u
build=${1:-build/murphi}
threads=${THREADS:-4}
mkdir -p "$build"
passed=0
failed=0

# A run that does not end within five minutes fails, or within three hours
# with FULL.
limit=300
if [ -n "${FULL:-}" ]; then
  limit=10800
fi

check() {
  local model=$1
  local name=$2
  shift 2
  echo "$name"
  rumur --threads "$threads" --deadlock-detection stuck "$@" "$model" --output "$build/$name.c" || return 1
  gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || return 1
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  grep -v "^[[:space:]]*thread [0-9]*:" "$build/$name.log" | tail -n 4
  grep -q "No error found" "$build/$name.log"
}

# The message is an extended regular expression.

expect_pass() {
  if check "$@"; then
    passed=$((passed + 1))
  else
    echo "FAIL $2 (log in $build/$2.log)"
    failed=$((failed + 1))
  fi
}

expect_error() {
  local message=$1
  shift
  if ! check "$@" && grep -q -E "$message" "$build/$2.log"; then
    passed=$((passed + 1))
  else
    echo "FAIL $2 did not report: $message"
    failed=$((failed + 1))
  fi
}

# Each sed expression of a copy must change it, or the copy would check
# nothing new.
derive() {
  local copy=$2
  local expression
  cp "$1" "$copy"
  shift 2
  for expression in "$@"; do
    sed "$expression" "$copy" > "$copy.new"
    if cmp -s "$copy" "$copy.new"; then
      echo "FAIL $copy: $expression changes nothing"
      failed=$((failed + 1))
      return 1
    fi
    mv "$copy.new" "$copy"
  done
}

# STREAM AND PIPELINE
expect_pass murphi/stream.m stream
expect_pass murphi/pipeline.m pipeline

if derive murphi/stream.m "$build/stream_original.m" 's/ORIGINAL_ROLLBACK: false/ORIGINAL_ROLLBACK: true/'; then
  expect_error "a byte not received correctly was delivered" "$build/stream_original.m" stream_original
fi

if derive murphi/stream.m "$build/stream_place.m" 's/WRITEBACK_PLACE: true/WRITEBACK_PLACE: false/'; then
  expect_error "client was allowed beyond the block's window|descriptors left out of segment order" \
    "$build/stream_place.m" stream_place
fi

if derive murphi/stream.m "$build/stream_release.m" 's/WRITEBACK_HOLD: true/WRITEBACK_HOLD: false/'; then
  expect_error "a query was sent twice" "$build/stream_release.m" stream_release
fi

if derive murphi/pipeline.m "$build/pipeline_other_row.m" 's/OTHER_ROW_CHECK: true/OTHER_ROW_CHECK: false/'; then
  expect_error "write buffer overflow" "$build/pipeline_other_row.m" pipeline_other_row
fi

if derive murphi/pipeline.m "$build/pipeline_no_hold.m" 's/HOLD: true;/HOLD: false;/'; then
  expect_error "an internal op waited past its bound" "$build/pipeline_no_hold.m" pipeline_no_hold
fi

if derive murphi/pipeline.m "$build/pipeline_short.m" 's/WAIT_BOUND: 20;/WAIT_BOUND: 19;/'; then
  expect_error "an internal op waited past its bound" "$build/pipeline_short.m" pipeline_short
fi

# SOURCES
# The model checks the data, the buffer and deadlock at the limits of 16 and
# 32. With a header op of another bank in any slot that takes about five
# minutes, so it is offered only where the followed op has waited the limit.
# Each copy below counts the wait of one source and leaves the data out. At
# 16 and 32 the copies take up to 78 minutes each on three threads, so they
# run at limits of 4 and 8, and with the bounds that the model gives there.
# FULL=1 runs the model as written and the copies at 16 and 32 with the
# plan's bounds.
if [ -n "${FULL:-}" ]; then
  expect_pass murphi/sources.m sources --pack-state off
elif derive murphi/sources.m "$build/sources.m" "s/OTHER_BANKS: true;/OTHER_BANKS: false;/"; then
  expect_pass "$build/sources.m" sources --pack-state off
fi

declare -A bound message
message=([DELTA]="a delta waited past its bound" [REASSEMBLY]="a reassembly op waited past its bound"
         [AGING]="an aging op waited past its bound")
if [ -n "${FULL:-}" ]; then
  bound=([DELTA]=69 [REASSEMBLY]=83 [AGING]=40)
  limits=()
else
  bound=([DELTA]=43 [REASSEMBLY]=47 [AGING]=15)
  limits=("s/WAIT_LIMIT: 16;/WAIT_LIMIT: 4;/" "s/SWEEP_LIMIT: 32;/SWEEP_LIMIT: 8;/"
          "s/OTHER_BANKS: true;/OTHER_BANKS: false;/"
          "s/DELTA_BOUND: 69;/DELTA_BOUND: ${bound[DELTA]};/"
          "s/REASSEMBLY_BOUND: 83;/REASSEMBLY_BOUND: ${bound[REASSEMBLY]};/"
          "s/AGING_BOUND: 40;/AGING_BOUND: ${bound[AGING]};/")
fi

for source in DELTA REASSEMBLY AGING; do
  name=sources_${source,,}
  if derive murphi/sources.m "$build/$name.m" "s/WATCHED: NONE;/WATCHED: $source;/" \
       "s/DATA_CHECK: true;/DATA_CHECK: false;/" "${limits[@]}"; then
    expect_pass "$build/$name.m" "$name" --pack-state off
    if derive "$build/$name.m" "$build/${name}_short.m" \
         "s/${source}_BOUND: ${bound[$source]};/${source}_BOUND: $((bound[$source] - 1));/"; then
      expect_error "${message[$source]}" "$build/${name}_short.m" "${name}_short" --pack-state off
    fi
  fi
done

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
