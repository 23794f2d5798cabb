Scan stitching
==============

``flow/scan_stitch.tcl`` stitched the placed database of commit 82d60c1 (run place_d49) into eight chains,
and ``tests/scan/run_scan_sim.py`` shifted a pattern through every chain of the stitched netlist in Icarus,
with the kit's cell models and the project's SRAM models, at 10 ns in shift mode (scan_en, test_mode and
rst_n high).

Chains
------

The die is split into eight vertical bands of equal flop count. Each chain runs north up the west half of
its band and back south down the east half, so both ends lie near the south edge, where the 16 scan ports
are moved under them on M5. The reset synchroniser's first stage heads chain 4 with its second stage behind
it, so no chain ends on it.

::

    flow: scan: 10329 scan flops
    flow: scan: 10329 scan input ties removed
    flow: scan: chain 0, 1291 flops, 2244 um between flops, from u_check_a.u_basis.pending_304_reg to u_check_a.u_basis.pending_237_reg
    flow: scan: chain 4, 1291 flops, 2034 um between flops, from u_reset_sync.stage_first_reg to u_check_b.fifo_read_data_27_reg
    flow: scan: chain 7, 1292 flops, 2282 um between flops, from u_check_b.u_deltas.u_sorter.held_keys_15_reg to u_check_b.u_basis.pending_304_reg
    flow: scan: placement legal after stitching

Chains 0 to 6 hold 1,291 flops and chain 7 holds 1,292. The wire between flops runs from 2,023 to 2,748 um
a chain.

Shift simulation
----------------

::

    scan shift: chain 0 passes, 142 bits out after 1291 cycles
    scan shift: PASS, all 8 chains shift

The same run on a copy of the netlist with one scan input tied low found exactly that chain broken::

    scan shift: chain 4 FAILS, 50 of 142 bits wrong, the first at cycle 1319 (got 1, expected 0)
    scan shift: FAIL, 1 of 8 chains broken

The simulation has no delays and no clock tree, so it checks connection, order and the inversion of each
stage, not shift timing; hold on the QN-to-SI links needs shift-mode timing after the clock tree.

After stitching, the functional setup slack at placement (ideal clocks) went from +2.65 ps to -0.28 ps on
one endpoint (``u_check_b.generate_inverse_0_reg``), from the added SI loads. The stage repairs nothing, so
the repair after the clock tree has to cover it. The stage is not part of CI yet.
