Release run
===========

``make signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 3b73562 with an
empty build folder, from 22:33 to 00:10 (1 h 37 min) on this machine with no other run going, and ended
SIGNOFF OPEN: 26 checks pass, clocks is open on the port skew, which ``signoff/pending`` lists. Then
``signoff run signoff/ldpc_decoder.toml --release -j 8 --out build/signoff/release`` ran on the same build
from 00:18 to 00:31 and ended SIGNOFF FAIL: 27 checks pass (record too, 16 of 16 figures within their
tolerance of ``runs/signoff.csv``), and clocks fails on the port skew, since a release takes no pending row.
The design is not signed off. The record that the first run wrote equals the committed ``runs/signoff.csv``
figure for figure. Every SRAM timing, power and IR figure rests on the macros' typical-only views and is an
estimate.

The flow's inputs in commit 3b73562 are those of the second closing pass (commit 042012e), and every stage
gave the same figures as that pass (``closing_pass2.rst``); the layout picture is pixel for pixel the same.

Flow
----

::

    flow: place: worst slack max 15.14, tns max 0.00
    flow: scan: 10323 scan flops
    flow: cts: 4036 hold buffers
    flow: cts: after repair and placement, slow setup WNS 16.4 ps TNS 0.0 ps, hold WNS 19.8 ps TNS 0.0 ps
    flow: cts: after repair and placement, fast setup WNS 184.0 ps TNS 0.0 ps, hold WNS 12.7 ps TNS 0.0 ps
    flow: global route: after repair, slow setup WNS -32.7 ps TNS -58.0 ps, hold WNS 4.0 ps TNS 0.0 ps
    flow: global route: after hold round 1, fast setup WNS 177.1 ps TNS 0.0 ps, hold WNS 12.3 ps TNS 0.0 ps
    flow: global route: 2298 cells added by repair
    flow: detailed route: 0 violations left
    flow: eco: routed, slow setup WNS -26.6 ps TNS -139.4 ps, hold WNS 15.0 ps TNS 0.0 ps
    flow: eco: speed round 1, 52 cells to SLVT, slow setup WNS 5.7 ps, fast hold WNS 2.4 ps
    flow: eco: slew round 1, 7 drivers to SLVT (...), 0 slew violations, fast hold WNS 2.4 ps
    flow: leakage recovery: 16887 cells swapped to RVT in 11 batches, LVT 63.0%, RVT 36.5%, SLVT 0.4%, slow setup WNS 6.5 ps, fast hold WNS 6.9 ps, 0 slew violations, 281 s
    flow: eco: 0 cells moved, resized or added, 0 nets changed

Detailed routing took 39 min 54 s at eight threads with a peak of 27.2 GB. Six of the eleven leakage recovery
batches were undone as a whole, each on a fall of the fast hold slack from 2.4 ps to between 2.22 and
2.38 ps; the end figures equal those of the second closing pass.

Own checks
----------

::

    scan shift: PASS, all 8 chains shift
    scan shift: the cut in chain 5 was detected as expected
    four_state: PASS, no control output unknown after the reset
    four_state: the unknown outputs were detected as expected
    targets: the bad report was rejected as expected
    check_targets: PASS    die aspect: 1.5000 (223.560 x 149.040 um, core 1.5149) (target 1.5 within 1%)
    check_targets: PASS    pins clk, rst_n, test_mode, scan_*: 20 of 20 on south (target south)
    check_targets: PASS    SLVT share: 0.43% of 67637 cells (target at most 35.0%)
    check_targets: PASS    RVT share: 36.55% of 67637 cells (target at least 30.0%)
    check_targets: PASS    utilization: 56.68% (17983.8 um2 placed without fill over 31728.4 um2 core) (target 56% within 1 point)
    skew (late max - late min) 107.5 ps
    skew (late max - late min) 83.5 ps
    views: slow: 184 ports with arcs, the same in 4 instances; largest difference to the block -2.90 ps (scan_out[7] latest rise)
    views: fast: 184 ports with arcs, the same in 4 instances; largest difference to the block -2.43 ps (scan_out[7] latest rise)
    views: clock-to-output at FF below SS: every output
    views: PASS
    views: both broken copies were rejected

Leakage at TT by Vt class
-------------------------

From ``make leakage-report`` of this build (``reports/5_2_route_leakage.json`` before recovery,
``reports/6_final_leakage.json`` after it). Macros are estimates from their typical views.

.. list-table::
   :header-rows: 1

   * - class
     - before recovery (5_2_route)
     - after recovery (6_final)
   * - LVT
     - 59,562 cells (88.1%), 97.545 uW
     - 42,623 cells (63.0%), 69.620 uW
   * - RVT
     - 7,840 cells (11.6%), 0.763 uW
     - 24,720 cells (36.5%), 3.652 uW
   * - SLVT
     - 235 cells (0.3%), 4.624 uW
     - 294 cells (0.4%), 6.005 uW
   * - cells
     - 67,637 cells, 102.932 uW
     - 67,637 cells, 79.277 uW
   * - macros
     - 1,160.100 uW
     - 1,160.100 uW
   * - total
     - 1,263.032 uW
     - 1,239.378 uW

The Vt mix of the final database meets both targets of the specification: SLVT 0.43% (at most 35%) and
RVT 36.55% (at least 30%).

Sign-off, first run (``make signoff``)::

    PASS  slack        36 of 36 items passed, 346 s
    PASS  electrical   13 of 13 items passed, 345 s
    OPEN  clocks       7 of 10 items passed, 529 s
            fail port_skew/func/SS/clk: 0.07374 ns (at most 0.04445), u_control.unload_read_address_6_reg/CLK at 0.3856, mean 0.3118; 9 of 284 port registers over
            fail port_skew/func/TT/clk: 0.063906 ns (at most 0.04445), ...
            fail port_skew/func/FF/clk: 0.057264 ns (at most 0.04445), ...
    PASS  ir           2 of 2 items passed, 680 s
    PASS  drc          3 of 3 items passed, 1311 s
    PASS  mutants      2 of 2 items passed, 1411 s
    SIGNOFF OPEN ldpc_decoder (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off, release run (``--release``)::

    FAIL  clocks       7 of 10 items passed, 487 s
            fail port_skew/func/SS/clk: 0.07374 ns (at most 0.04445), u_control.unload_read_address_6_reg/CLK at 0.3856, mean 0.3118; 9 of 284 port registers over
    PASS  mutants      2 of 2 items passed, 788 s
            note: survivor 6 (all): rtl/check_unit.sv:108: u_check_a.edge_valid[1] stuck at 1
            note: survivor 13 (all): rtl/clock_gate.sv:14: u_check_a_clock_gate.test_enable stuck at 0 in 'enable || test_enable'
            note: survivor 17 (all): rtl/sorted_list.sv:82: bit 5 of ... 'list_next[position] | deltas[index]' stuck at 1
            note: survivor 104 (control): rtl/check_unit.sv:260: u_check_b.basis_start inverted as the condition of 'if (basis_start) begin'
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL ldpc_decoder (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Checks that did not apply, in both runs: rebuilt (no rebuilt view is listed), lock (the clone had no copy of
the locked limits beside it, so nothing was compared; ``signoff lock`` in the working checkout of the same
commit passed, 0 of 1 locked files missing or changed), frozen (the configuration freezes nothing), antenna
(the kit has no antenna rules), levels (no macro is a hardened block) and faults (no fault is listed).

At a release the mutants count only the design's own bench: 27 of 30 over all modules (90%, bar 85%) and 19
of 20 in control logic (95%, bar 70%). Survivor 17 was caught by the late slot case, an extra bench
(``test=late_slot``), in the first run on the same build; survivors 6, 13 and 104 are those that ``mutants.rst`` explains.

Figures of the run: setup +6.5 ps at SS and hold +6.9 ps at FF (met in both modes at every corner), no slew
or capacitance over at any corner, clock skew 100.7 ps and clock slew 49.9 ps (at most 60 ps at TT), port
skew 73.7 ps at SS (63.9 at TT, 57.3 at FF) against 44.45 ps, IR drop 1.15% on VDD and 1.21% on VSS, power
115.6 mW at TT on the sign-off workload, 482,437 um of wire, 0 DRC violations, bench 7,327 cycles a
codeword.

Shifted bumps
-------------

On this build, with both bump arrays moved by 25 um in x and y (power sources written by
``flow/power_sources.tcl`` with ``BUMP_SHIFT=25`` into the build folder, and a copy of the configuration
that includes them in place of ``signoff/power_sources.toml``), ``signoff run --only ir`` gave::

    PASS  ir           2 of 2 items passed, 420 s
    drop/VDD 1.5667 % (at most 2), 11 mV at u_check_a.u_fifo.u_ram_low (69.034, 16.08)
    drop/VSS 0.99329 % (at most 2), 6.95 mV at clkbuf_sram_u_check_b_u_fifo_u_ram_low (135.27, 28.62)
    SIGNOFF PARTIAL ldpc_decoder (not signed off): 1 passed

The same program with no shift wrote a file equal to the committed ``signoff/power_sources.toml``.
