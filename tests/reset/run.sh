#!/bin/bash
# Four-state reset simulation of the synthesized netlist
set -euo pipefail

netlist=${1:?usage: run.sh NETLIST [plusargs]}
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/reset_sim
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# Derive the LVT and SLVT models from the RVT ones, whose logic is the same
echo "four_state: preparing cell models in $build"
for flavour in R L SL; do
  for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$file"
  done > "$build/cells_$flavour.v"
done

# Compile the netlist with the SRAM models
echo "four_state: compiling $netlist with Icarus"
iverilog -g2012 -o "$build/four_state" -s four_state_tb -DFUNCTIONAL -DUNIT_DELAY= \
  "$build/cells_R.v" "$build/cells_L.v" "$build/cells_SL.v" \
  "$root"/macros/*.v "$root/tests/reset/four_state_tb.v" "$netlist" > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; echo "four_state: FAIL, the netlist did not compile"; exit 1; }

# Run and judge by the verdict line
timeout 600 vvp -n "$build/four_state" "$@" | tee "$build/run.log"
grep -q "^four_state: PASS" "$build/run.log" && ! grep -q "FAIL" "$build/run.log"
