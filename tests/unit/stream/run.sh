#!/bin/sh
# Build and run the stream unit testbenches
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/stream"
tests="$root/tests/unit/stream"
rtl="$root/rtl"
mkdir -p "$build"
status=0

# Build one testbench at one ENTRIES value and run it
run_bench() {
  top=$1
  entries=$2
  shift 2
  directory="$build/${top}_$entries"
  mkdir -p "$directory"
  echo "building $top at ENTRIES $entries"
  if ! verilator --binary --timing --assert -j 4 +define+LDPC_ENTRIES=$entries -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$directory" -o "$top" "$rtl/ldpc_pkg.sv" "$@" "$tests/$top.sv" \
      > "$directory/build.log" 2>&1; then
    cat "$directory/build.log"
    status=1
    return
  fi
  echo "running $top at ENTRIES $entries"
  "$directory/$top" +vectors="$build/vectors_$entries" | tee "$directory/run.log"
  if ! grep -q "^TEST PASS" "$directory/run.log" || grep -q "FAIL\|%Error" "$directory/run.log"; then
    status=1
  fi
}

for entries in 6 8 10; do
  echo "writing vectors at ENTRIES $entries"
  python3 "$tests/stream_vectors.py" --entries $entries --out "$build/vectors_$entries"
  run_bench symbol_candidates_tb $entries "$rtl/half_sort.sv" "$rtl/symbol_candidates.sv"
  run_bench llr_converter_tb $entries "$rtl/half_sort.sv" "$rtl/symbol_candidates.sv" "$rtl/llr_converter.sv" \
    "$rtl/config_table.sv"
  run_bench output_packer_tb $entries "$rtl/output_packer.sv"
done
run_bench reset_clock_tb 8 "$rtl/reset_sync.sv" "$rtl/clock_gate.sv"

if [ $status -eq 0 ]; then
  echo "STREAM PASS"
else
  echo "STREAM FAIL"
fi
exit $status
