#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/ctrl/unit
mkdir -p "$out"

iverilog -g2012 -o "$out/toe_ctrl_tb.vvp" \
  "$root/rtl/toe_pkg.sv" \
  "$root/rtl/toe_sync.sv" \
  "$root/rtl/toe_clock_gate.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.v" \
  "$root/rtl/toe_ctrl.sv" \
  "$root/tests/unit/toe_ctrl_tb.sv" \
  > "$out/build.log" 2>&1 || { grep -v sorry "$out/build.log" | tail -20; echo "0 passed, 1 failed"; exit 1; }

vvp -n "$out/toe_ctrl_tb.vvp" > "$out/run.log" 2>&1 || true
grep FAIL "$out/run.log" | head -40 || true

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1 || true)
if [ -z "$summary" ]; then
  tail -5 "$out/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
[ "$(echo "$summary" | awk '{print $3}')" = "0" ]
