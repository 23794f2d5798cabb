Release 1.2 run
===============

Release 1.2 removes the four misses of the release 1.1 run (``release_1_1.rst``) at their causes: the
synchronizer's first stage that fed three flops, the hold miss on the link from the first stage into the
scan input of the second, the clock slew of one leaf of the packer's gated branch, and the missing buffers
at the ``scan_out`` ports.

``make signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 6984240 beside
the working checkout, so that the locked limits applied, with an empty build folder and an empty
``signoff/pending`` (1 h 37 min). It ended SIGNOFF FAIL: 27 checks pass, among them crossings, slack and
clocks, and electrical fails on one pin. Then ``signoff run signoff/ldpc_decoder.toml --release -j 6 --out
build/signoff/release`` ran on the same build and ended SIGNOFF FAIL, with 28 checks passing (the record among
them, 16 of 16 figures within their tolerance) and electrical failing on the same pin. **The design is not
signed off.** ::

    PASS  crossings    5 of 5 items passed, 106 s
    FAIL  electrical   11 of 13 items passed, 368 s
            fail slew/func/SS: 1 pins over; worst u_check_state.ram_write_data_130_reg/D 0.3226 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_check_state.ram_write_data_130_reg/D 0.3226 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 369 s
    PASS  clocks       10 of 10 items passed, 657 s
    SIGNOFF FAIL ldpc_decoder (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - crossings, reset/rst_n
     - fail, first stage feeds three flops
     - pass
   * - hold at FF, both modes
     - -7.8 ps
     - +6.3 ps
   * - setup at SS
     - +6.3 ps
     - +8.3 ps
   * - clock slew at TT
     - 76.8 ps, 10 pins over 60 ps
     - 51.3 ps (``u_check_a.old_state_227_reg``), 0 over
   * - port-register skew at SS, TT, FF
     - 20.5, 8.6, 5.3 ps
     - 31.8, 18.8, 11.8 ps, 0 of 241 over 44.45 ps
   * - port buffers
     - fail on the eight ``scan_out`` ports
     - pass
   * - slew and capacitance
     - pass
     - fail, 322.6 ps against 320 ps at SS on one pin
   * - clock skew (sign-off figure)
     - 96.1 ps
     - 135.8 ps
   * - utilization
     - 56.23%
     - 56.41%
   * - Vt mix after leakage recovery
     - LVT 62.0%, RVT 37.6%, SLVT 0.4%
     - LVT 64.8%, RVT 34.5%, SLVT 0.7%
   * - cell leakage at TT before and after recovery
     - 104.4 and 80.3 uW
     - 104.4 and 85.6 uW
   * - IR drop, VDD and VSS (estimate)
     - 1.15% and 1.22%
     - 1.15% and 1.22%
   * - power at TT on the workload (estimate)
     - 115.9 mW
     - 116.3 mW

The own checks of the run passed: the shift simulation of the final netlist (8 chains) and its cut run, the
four-state reset simulation and its run without a reset, the targets, the clock and leakage reports, and the
views check (largest model difference -0.66 ps at SS) with its three broken copies.

The slew miss
-------------

``u_check_state.ram_write_data_130_reg/D`` is driven by ``_61071_``, an OAI22x1 at x 164.0 um, over 62.6 um of
wire (27.2 fF) to the register at x 101.4 um, beside the check-state macro. The ECO stage's slew round swapped
the gate to SLVT, which left the pin 2.6 ps over, and OAI22x1 is the largest OAI22 of the library. The gate's
input came from ``place16888``, a buffer with 33 loads, at 166 ps of slew. The ECO stage now also swaps the
drivers of such a gate's inputs to SLVT (commit 6c7d907).

ECO run after the release: ``make signoff THREADS=8 SIGNOFF_CORES=4`` in a clean clone of commit 6c7d907, on a
copy of the release build, reran from extraction and the ECO stage. The slew round swapped ``place16879`` and
``place16888`` in a second round and left no pin over; setup at SS stayed +8.3 ps and hold at FF +6.3 ps. It
ended SIGNOFF FAIL, 27 pass, on two items that the clone carried from before the release: the pending row of the
slew miss, under which nothing failed any more (``remove the row``), and the record, whose copy of
``runs/signoff.csv`` predated the release run. Both files are now updated. That run is not a clean run, since
its stages up to detailed routing are those of the release run, so it does not sign the design off.


Reset synchronizer
------------------

Sign-off's crossings item failed in release 1.1 because both slice reset copies were loaded from the first
stage::

    fail reset/rst_n: rst_n to u_reset_sync.stage_first_reg: stage 1 of 2 (u_reset_sync.stage_first_reg) must feed one flip-flop of its own clock and nothing else, and feeds u_input_slice.reset_copy_reg, u_output_slice.reset_copy_reg, u_reset_sync.stage_second_reg

The internal reset register (``u_reset_sync.internal_reset_reg``) and both copies are now a third register
level, each loaded from the second stage, so the first stage feeds the second and nothing else and all three
change at one edge (commit 52c6243). Assertion and release take one cycle more at both ports. The bench counts
the edges from each change of ``rst_n`` to the change at both ports and passes 15 of 15 items; a copy of the
RTL with the release 1.1 depth fails all 12 runs. Coverage: lines 97.5%, branches 98.8%. Mutants: 93.3% and
90.0%, the same four survivors as before (``mutants.rst``).

Synthesis now keeps the names of both synchronizer flops, the internal reset register, the slice copies and
the packer's issue-index and active registers (``u_control.unload_read_address_*`` in release 1.1), and stops
when one is missing. The four-state reset simulation of the new netlist passes, and its run without a reset
fails as it must.

Hold on the synchronizer's links
--------------------------------

In release 1.1 only the first stage stood on the synchronizer's early branch. The link into the second stage's
scan input ran from that branch to a later leaf: +15.0 ps at FF at global routing, -7.8 ps after routing. Both
flops now stand at the ``rst_n`` pin on the synchronizer's branch, and the stitching puts the pair at the end of
chain 7, so the link into the first stage comes from a later clock and the second stage feeds only the gated
``scan_out[7]``. On the global route's estimate of the trial build (trial_b):

.. list-table::
   :header-rows: 1

   * - endpoint at FF
     - hold slack
     - startpoint
   * - ``u_reset_sync.stage_first_reg/SI``
     - +38.6 ps
     - the previous flop of chain 7
   * - ``u_reset_sync.stage_second_reg/SI``
     - +16.8 ps
     - the first stage, same leaf
   * - ``u_reset_sync.stage_second_reg/D``
     - +24.0 ps
     - the first stage, same leaf
   * - ``u_reset_sync.internal_reset_reg/D``
     - +17.0 ps
     - the second stage

Both synchronizer flops arrived 38 ps before the register mean at SS and 21 ps before it at FF, inside the
port-register limit of 44.45 ps, since routing has moved port registers later in earlier runs.

A first trial stitching failed the legality check at global placement: timing-driven placement had resized
``u_output_slice.slot_valid_1_reg`` in place while it was fixed, and it overlapped its neighbour (DPL-0033).
Holding the gathered registers' sizes with dont-touch stopped placement on RSZ-3006 at the synchronizer's
second stage. The gathered registers are now freed right after the second placement pass.

Clock slew of the packer leaf
-----------------------------

The packer's issue-index registers, ``u_packer.active`` and ``u_packer.pending_short_0`` had the same places in
the placed, tree, global-route and final databases of release 1.1 (x 60.5 to 68.7 um). The tree builder built
the packer's 103 sinks as an H-tree over x 61 to 215 um without leaf clusters and hung these ten on a last-level
buffer at x 138.2 um, whose only other load was a dummy load. The far-register step of the tree stage looked for
leaves named ``clkbuf_leaf_N_*`` and never saw ``clkbuf_3_2__f_packer_clock``; and every other packer leaf
stands at x 164 um or more, so a move to a nearer leaf would not have helped.

.. list-table::
   :header-rows: 1

   * - reading of the packer group at TT
     - release 1.1 tree
     - release 1.2 tree (trial on the release 1.1 placement)
   * - the tree stage's estimate
     - 81.1 ps
     - 10.4 ps
   * - extraction of the flow (release 1.1)
     - 76.9 ps, 10 pins over 60 ps
     - not routed
   * - sign-off (release 1.1)
     - 76.8 ps, 10 of 10,328 pins over
     - see the run above

The tree stage now groups the registers of each gated clock that stand more than 40 um from their leaf buffer.
A group joins a leaf of its branch within 40 um of its centre, or gets a leaf buffer of its own at its centre,
fed from the nearest net above through one buffer for each level skipped. A first version fed the new leaf
straight from the net above, which only moved the long wire to the new buffer's input (76.7 ps at TT on the
estimate). The far-register step finds leaves by walking the tree. The stage reads clock slew at TT on its
estimate and stops above 38 ps; on the release 1.1 tree that check stops with 25 register pins over and 81.1 ps
worst. The ECO stage reads clock slew at TT on the extracted wires and swaps the driver of each clock net with a
pin over 57 ps to SLVT, which keeps its footprint and wires. On the release 1.1 route the swap took the packer
leaf only from 76.8 to 75.6 ps, because the wire dominates, so a net left over 60 ps is listed and the sign-off
clock check judges it. Gate and macro clock pins are printed by the tree stage but not judged there, because the
estimate reads the gates' shared net high (41.2 ps against 33.0 ps after extraction in release 1.1).

In the working build the tree stage read 34.1 ps at TT as its worst clock pin (``u_check_a.u_fifo.u_ram_low/rclk``)
and hung the packer group (8 registers at x 64 um and 2 at x 99 um) on a new leaf (trial_c).

Buffers at scan_out
-------------------

The stitching now puts a ``BUFx4`` at each ``scan_out`` pin after the chain's gate with ``scan_en``. The CI scan
check requires that buffer, and its bad input drives ``scan_out[6]`` from its gate straight, which the check
names::

    flow: FAIL, scan_out[6] driven by scan_out_gate_6, not by a buffer after its port gate

Trial builds
------------

Both trials ran on the working build through global routing, at eight threads.

.. list-table::
   :header-rows: 1

   * - build
     - tree stage
     - setup at SS after the global route's repair
     - hold at FF after its hold round
   * - trial_b
     - release 1.1's
     - -47.8 ps, ``u_packer.issue_index_7_reg`` to ``u_bank_3.ram_address_5_reg``: the launch clock 71 ps after
       the capture clock with 170 ps of slew at the register
     - +15.0 ps
   * - trial_c
     - release 1.2's
     - -34.6 ps, ``u_check_a.u_old_message.selection_101_reg`` to ``u_check_a.old_message_64_reg``: its leaf
       is fed by an H-tree buffer 60 um away (x 105.9 um against leaves at x 164 to 175 um), and the branch
       delay of that leaf rose from 71.8 ps on the tree's estimate to 124.0 ps on the global route's; a fresh
       global route of the same database read -3.6 ps on the path
     - +2.5 ps

Not done: the trial was not taken through detailed routing with ``signoff run --only
crossings,clocks,electrical,slack``. A routed trial at the release commit and thread count would repeat the
release run stage for stage, and the two detailed routes could not run side by side on this machine, so the
release run is the routed judgement of these changes. The far H-tree buffer of unit A's branch was seen and
left alone: it is the tree builder's placement of its last level, and it sets the worst setup path on the
global route's estimate.
