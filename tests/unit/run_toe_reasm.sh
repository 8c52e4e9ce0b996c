#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/reasm/unit
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -j 2 -CFLAGS -O0 \
  --top-module toe_reasm_tb -Mdir "$out/obj" -o toe_reasm_tb \
  "$root/rtl/toe_pkg.sv" \
  "$root"/rtl/toe_reasm*.sv \
  "$root/rtl/toe_sram_256x128.sv" \
  "$root/rtl/toe_sram_256x64.sv" \
  "$root/rtl/toe_clock_gate.sv" \
  "$root"/tb/models/*.v \
  "$root/tests/unit/toe_reasm_tb.sv" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

# Verilator reports $finish after the summary, so its own lines are dropped.
"$out/obj/toe_reasm_tb" +verilator+quiet > "$out/run.log" 2>&1 || true
grep -v '^- ' "$out/run.log" > "$out/result.log"
cat "$out/result.log"
tail -1 "$out/result.log" | grep -q ' passed, 0 failed$'
