#!/bin/sh
# Builds and runs the extractor unit testbench with Verilator.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/extract/unit"
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 \
  --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$build" --top-module toe_extract_tb -o toe_extract_tb \
  "$root/tb/models/ICGx1_ASAP7_75t_R.v" \
  "$root/rtl/toe_pkg.sv" \
  "$root/rtl/toe_clock_gate.sv" \
  "$root/rtl/toe_extract_track.sv" \
  "$root/rtl/toe_extract.sv" \
  "$root/tests/unit/toe_extract_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
"$build/toe_extract_tb" +verilator+seed+${SEED:-1} | tee "$build/run.log"
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 | grep -q ' 0 failed$'
