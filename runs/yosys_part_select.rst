Check-state hard decisions lost in synthesis
============================================

The mutant check of ``signoff`` first runs the bench, with no mutant on, on the RTL as Yosys reads it
(``read_slang``, ``proc``, ``flatten``). That run failed the workload while the same bench passed on the
RTL itself::

    error run: with no mutant on, run test=workload of ldpc_decoder_tb does not pass on the RTL as Yosys
    reads it: BENCH FAIL, after: [cycle 7084] case workload, output frame 0, beat 1: expected tdata
    3c95f817a9129804 tlast 0, got tdata 3c95b817a9129804 tlast 0

Cause
-----

The RTL was simulated a second time from a Yosys netlist that kept the hierarchy, with a monitor on the bank
write ports of both simulations. The first difference was the first posterior write of layer 0. A monitor on
the message generator's inputs then showed the check-state word all zero in the Yosys netlist while the RTL
filled in one hard decision per edge. The hard decisions were written with a part-select whose offset came
from the edge's column::

    check_state[HARD_LOW + SYMBOL_BITS * edge_column[HARD_STAGE] +: SYMBOL_BITS] <= edge_hard[HARD_STAGE];

Yosys elaborated this write to nothing, so every message was generated from zero hard decisions. Synthesis
uses the same front end, so the netlist of every placement before this fix decoded wrongly.

Fix
---

The column is decoded into 24 writes with constant slices. After the fix the Yosys-read RTL passes the
workload, convergence and errors runs, and no other variable-offset write is left in the RTL (searched with
grep over ``rtl/``).

================================ ============ ===========
run                              before       after
================================ ============ ===========
bench on the RTL                 pass         pass
bench on the Yosys-read RTL      fail         pass
================================ ============ ===========
