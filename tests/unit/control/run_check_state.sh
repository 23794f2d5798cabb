#!/bin/sh
# Build and run the check-state memory testbench, then its collision case, which must fail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/control/check_state_memory_tb"
mkdir -p "$build"

echo "building check_state_memory_tb"
verilator --binary --timing --assert -j 4 -CFLAGS -O1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module check_state_memory_tb -Mdir "$build" -o check_state_memory_tb \
  "$root/rtl/ldpc_pkg.sv" "$root/rtl/check_state_memory.sv" "$root/macros/fakeram7_64x256.v" \
  "$root/tests/unit/control/check_state_memory_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

echo "running check_state_memory_tb"
"$build/check_state_memory_tb" > "$build/run.log" 2>&1
cat "$build/run.log"
grep -q "^CHECK STATE PASS" "$build/run.log" && ! grep -q "FAIL\|%Error" "$build/run.log" || exit 1

echo "running the collision case, which the assertion must stop"
"$build/check_state_memory_tb" +collide=1 > "$build/collide.log" 2>&1
if grep -q "single_unit_request" "$build/collide.log"; then
  echo "collision caught by single_unit_request"
else
  cat "$build/collide.log"
  echo "CHECK STATE FAIL: collision not caught"
  exit 1
fi
echo "CHECK STATE PASS"
