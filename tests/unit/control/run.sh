#!/bin/sh
# Build and run the decode control testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/control/control_tb"
mkdir -p "$build"

echo "building control_tb"
verilator --binary --timing --assert -j 4 -CFLAGS -O1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module control_tb -Mdir "$build" -o control_tb \
  "$root/rtl/ldpc_pkg.sv" "$root/rtl/decode_control.sv" "$root/rtl/posterior_bank.sv" \
  "$root/rtl/syndrome_check.sv" "$root/macros/fakeram_256x128.v" \
  "$root/tests/unit/control/control_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

echo "running control_tb"
"$build/control_tb" | tee "$build/run.log"
grep -q "^CONTROL PASS" "$build/run.log" && ! grep -q "FAIL\|%Error" "$build/run.log"
