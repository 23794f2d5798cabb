#!/bin/bash
# Check unit test at ENTRIES 6, 8 and 10
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/check_unit
threads=${THREADS:-4}
sources="rtl/ldpc_pkg.sv rtl/candidate_sorter.sv rtl/vector_subtract.sv rtl/vector_merge.sv rtl/message_generator.sv
 rtl/delta_sorter.sv rtl/sorted_list.sv rtl/basis_builder.sv rtl/edge_fifo.sv macros/fakeregfile_64x64.v rtl/check_unit.sv
 tests/unit/check_unit/check_unit_tb.sv"
passed=0
failed=0
cd "$root"

for entries in ${ENTRIES_LIST:-6 8 10}; do
  echo "run.sh: building at ENTRIES $entries"
  mkdir -p "$build/e$entries"
  verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -DLDPC_ENTRIES="$entries" --top-module check_unit_tb -Mdir "$build/e$entries/obj" \
    -o check_unit_tb $sources > "$build/e$entries/build.log" 2>&1 || { echo "run.sh: build failed, see $build/e$entries/build.log"; exit 1; }

  # Run a wide-range frame, frames full of equal reliabilities and one whose late list slots enter the basis
  for profile in "1 8" "2 2" "3 1" "4 late"; do
    set -- $profile
    seed=$1
    name=e${entries}_seed${seed}
    if [ "$2" = late ]; then
      options="--late-slot"
    else
      options="--magnitude $2"
    fi
    python3 tests/unit/check_unit/make_vectors.py --entries "$entries" --seed "$seed" $options \
      --layers 6 --output "$build/$name" > "$build/$name.vectors.log"
    if "$build/e$entries/obj/check_unit_tb" +vectors="$build/$name" +layers=6 > "$build/$name.log" 2>&1 \
       && grep -q "^BENCH PASS" "$build/$name.log" && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" "$build/$name.log"; then
      echo "run.sh: $name passed ($(grep 'edge writes' "$build/$name.log"))"
      passed=$((passed + 1))
    else
      echo "run.sh: $name FAILED, see $build/$name.log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
