#!/bin/sh
# Builds and runs the connection-table unit testbench.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/table/unit
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -j 2 -CFLAGS -O0 --top-module toe_table_tb \
  -Mdir "$build" -o toe_table_tb \
  "$root/rtl/toe_pkg.sv" \
  "$root/rtl/toe_table.sv" \
  "$root/rtl/toe_table_update.sv" \
  "$root/rtl/toe_table_buffer.sv" \
  "$root/rtl/toe_sram_256x128.sv" \
  "$root/rtl/toe_clock_gate.sv" \
  "$root/tb/models/fakeram_256x128.v" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.v" \
  "$root/tests/unit/toe_table_tb.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$build/toe_table_tb" +verilator+quiet "$@" 2>&1 | grep -v '^- ' | tee "$build/run.log"
summary=$(tail -1 "$build/run.log")
case "$summary" in
  *" passed, 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
