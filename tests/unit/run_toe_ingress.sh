#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/ingress/unit
sources="$root/rtl/toe_pkg.sv $root/rtl/toe_clock_gate.sv $root/tb/models/ICGx1_ASAP7_75t_R.v
  $root/rtl/toe_ingress_hash.sv $root/rtl/toe_ingress_writer.sv $root/rtl/toe_ingress.sv
  $root/tests/unit/toe_ingress_tb.sv"
mkdir -p "$build"

# The bench is rebuilt only when a source or this script changed.
stamp=$(cat $sources "$0" | md5sum | cut -d' ' -f1)
if [ ! -x "$build/toe_ingress_tb" ] || [ "$(cat "$build/stamp" 2>/dev/null)" != "$stamp" ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 -O1 -CFLAGS -O1 \
    --top-module toe_ingress_tb -Mdir "$build" -o toe_ingress_tb $sources \
    > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
  echo "$stamp" > "$build/stamp"
fi

timeout 300 "$build/toe_ingress_tb" "$@" > "$build/run.log"
grep -v '^- ' "$build/run.log" | grep -v ' passed, ' || true
summary=$(grep ' passed, ' "$build/run.log" | tail -1)
echo "${summary:-0 passed, 1 failed}"
echo "$summary" | grep -q ' 0 failed$'
