#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/cookie/unit
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Mdir "$out/obj" --top-module toe_cookie_tb -o toe_cookie_tb \
  "$root/rtl/toe_pkg.sv" \
  "$root/rtl/toe_clock_gate.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.v" \
  "$root/rtl/toe_cookie_carry.sv" \
  "$root/rtl/toe_cookie_round.sv" \
  "$root/rtl/toe_cookie.sv" \
  "$root/tests/unit/toe_cookie_tb.sv" \
  > "$out/build.log" 2>&1 || { grep -E '%Error' "$out/build.log" | head -20; echo "0 passed, 1 failed"; exit 1; }

timeout 300 "$out/obj/toe_cookie_tb" > "$out/run.log" 2>&1 || true
grep -E '^FAIL|^cookie:' "$out/run.log" | head -40 || true

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1 || true)
if [ -z "$summary" ]; then
  tail -5 "$out/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
[ "$(echo "$summary" | awk '{print $3}')" = "0" ]
