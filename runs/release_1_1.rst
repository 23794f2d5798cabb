Release 1.1 run
===============

``make signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit cad9e8e beside
the working checkout, so that the locked limits applied, with an empty build folder, from 04:57 to 06:48
(1 h 51 min; a CI run and two short timing probes ran beside it for part of that time). It ended SIGNOFF FAIL:
24 checks pass, and crossings, slack, clocks and electrical fail. The lock check passed (2 of 2 items). Then
``signoff run signoff/ldpc_decoder.toml --release -j 6 --out build/signoff/release`` ran on the same build and
ended SIGNOFF FAIL, with 25 checks passing (the record among them, 16 of 16 figures within their tolerance) and the same four checks failing on the same items. **The design is not signed off.**

The port-register skew, the one open item of release 1.0, passes at every corner: 20.5 ps at SS, 8.6 ps at TT
and 5.3 ps at FF against 44.45 ps, with 0 of 241 port registers over (73.7 ps on 9 of 284 in release 1.0).

Failing items
-------------

Sign-off of the run, as it came out::

    FAIL  crossings    4 of 5 items passed, 125 s
            fail reset/rst_n: rst_n to u_reset_sync.stage_first_reg: stage 1 of 2 (u_reset_sync.stage_first_reg) must feed one flip-flop of its own clock and nothing else, and feeds u_input_slice.reset_copy_reg, u_output_slice.reset_copy_reg, u_reset_sync.stage_second_reg
    FAIL  electrical   12 of 13 items passed, 459 s
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    FAIL  slack        34 of 36 items passed, 462 s
            fail hold/func/FF: -0.00775 ns (at least 0), u_reset_sync.stage_first_reg/QN to u_reset_sync.stage_second_reg/SI; 1 of 21386 endpoints miss, by 0.00775 ns in all
            fail hold/shift/FF: -0.00775 ns (at least 0), u_reset_sync.stage_first_reg/QN to u_reset_sync.stage_second_reg/SI; 1 of 31728 endpoints miss, by 0.00775 ns in all
    FAIL  clocks       8 of 10 items passed, 646 s
            fail slew/func/TT: 76.841 ps (at most 60), u_control.unload_read_address_2_reg/CLK; 10 of 10328 pins over
            fail slew/shift/TT: 76.841 ps (at most 60), u_control.unload_read_address_2_reg/CLK; 10 of 10328 pins over
    SIGNOFF FAIL ldpc_decoder (not signed off): 24 passed; failed: crossings, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - state
   * - crossings, reset/rst_n
     - The plan loads each slice's reset copy from the synchronizer's first stage, so that the handshakes fall
       at the edge where the internal reset rises. The first stage then feeds three flops, and the rule allows
       one. The design review did not find this.
     - open in ``signoff/pending``. The fix left is a reset of the rule's shape for each copy that keeps that
       edge, for example a third stage for the internal reset and both copies loaded from the second stage,
       with the reset latency of the interface one cycle longer. It needs an RTL change and a new run.
   * - slack, hold at FF
     - The first stage hangs on a branch of its own 18 ps before the register mean, and the second stage on a
       leaf 75 ps later, so the scan input of the second stage missed hold by 7.8 ps after routing. The global
       route had left it +15.0 ps.
     - closed by the ECO stage in the run below (flavour swaps of the first stage and of its own branch).
   * - clocks, slew at TT
     - The packer's leaf ``clknet_3_2__leaf_packer_clock`` stands at (138.2, 62.6) um, 75 um east of its 12
       sinks: the packer's issue-index registers, which synthesis names after the control's port
       ``u_control.unload_read_address``, with ``u_packer.active`` and ``u_packer.pending_short_0``, all
       placed at x 61 to 69 um. The tree stage's move of far registers to a nearer leaf of their clock moved
       none.
     - open in ``signoff/pending``.
   * - electrical, port buffers
     - The scan-port gates of the stitching drive ``scan_out`` straight, where release 1.0 had a buffer.
     - open in ``signoff/pending``. The fix left is a buffer between each gate and its pin.

Figures
-------

From the sign-off run unless another source is named. SRAM figures rest on the macros' typical-only views and
are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS, worst
     - +6.5 ps
     - +6.3 ps
   * - hold at FF, worst
     - +6.9 ps
     - -7.8 ps (1 endpoint)
   * - port-register skew at SS, TT, FF
     - 73.7, 63.9, 57.3 ps
     - 20.5, 8.6, 5.3 ps
   * - clock skew, clock slew at TT
     - 100.7 ps, 49.9 ps
     - 96.1 ps, 76.8 ps
   * - IR drop VDD, VSS
     - 1.15%, 1.21%
     - 1.15%, 1.22%
   * - power at TT on the workload (estimate)
     - 115.6 mW
     - 115.9 mW
   * - utilization (``make targets``)
     - 56.68%
     - 56.23% (17,840 um2 over 31,728 um2)
   * - hold buffers, repair cells (``make targets``)
     - 4,036, 2,298
     - 3,997, 2,712
   * - Vt mix (``make targets``)
     - LVT 63.0%, RVT 36.5%, SLVT 0.4%
     - LVT 62.0%, RVT 37.6%, SLVT 0.4%
   * - wire, DRC
     - 482,437 um, 0
     - 494,812 um, 0
   * - bench, coverage, mutants
     - 7,327 cycles, 97.4% / 98.4%, 90.0% / 95.0%
     - 7,327 cycles, 97.4% / 98.8%, 93.3% / 90.0%

The flow's own figures of the stages: setup +7.2 ps at placement; after the tree's repair +17.9 ps setup at SS
and +12.5 ps hold at FF with 3,673 hold buffers; at global route after repair +2.2 ps and, after one hold round,
+15.0 ps at FF, no overflow and 380 repair cells; after detailed routing (44 min, peak 27.1 GB, 0 violations)
+6.3 ps setup at SS and -7.8 ps hold at FF on the extracted wires. The ECO stage read the constraints again on
the extracted wires and picked ``u_check_b.old_state_12_reg``, 0.2 ps from the mean.

The own checks of the run passed: the shift simulation of the final netlist through all eight chains and its
broken-chain run, the four-state reset simulation and its run without a reset, the targets with their bad
input, the clock report (skew 105.4 ps at SS in the own report) and the leakage report. The views check failed
on the 16 scan ports, which the functional models no longer time behind their gates; the check was changed for
them (commit 9f1141a), and on this build it then passed, with its three broken copies rejected. Leakage at TT
(``make leakage-report``): cells 104.4 uW before recovery and 80.3 uW after, macros 1,160 uW (estimate). On this
build, with both bump arrays moved by 25 um in x and y (``flow/power_sources.tcl`` with ``BUMP_SHIFT=25`` into
the build folder, and a copy of the configuration that includes those sources), ``signoff run --only ir``
gave 1.57% on VDD and 1.07% on VSS, against 2%.

ECO run after the release
-------------------------

A clean clone of commit d7cadba with a copy of the release build reran ``make signoff THREADS=8
SIGNOFF_CORES=4`` from 06:52 to 07:38. Its stamps matched every stage before the ECO, so it extracted the routed
database again and reran the ECO stage, fill, the views, the own checks and sign-off. This is not a clean run:
its stages up to detailed routing are those of the release run. The ECO stage's hold rounds gave::

    flow: eco: hold round 1, 1 cells one flavour slower (u_reset_sync.stage_first_reg), slow setup WNS 6.3 ps, fast hold WNS 1.7 ps
    flow: eco: hold round 2, 2 cells one flavour slower (clkbuf_u_reset_sync_leaf_0 clkbuf_u_reset_sync_root), slow setup WNS 6.3 ps, fast hold WNS 8.0 ps
    flow: eco: after leakage recovery, fast setup WNS 184.2 ps TNS 0.0 ps, hold WNS 8.8 ps TNS 0.0 ps

Sign-off ended SIGNOFF OPEN: 26 checks pass, slack among them (36 of 36 items, setup +6.7 ps at SS, hold +8.8
ps at FF), and crossings, clocks and electrical are open on the three rows of ``signoff/pending``. The port-register
skew stayed 20.5 ps at SS (8.5 ps at TT, 5.3 ps at FF), and the record passed (16 of 16). The views check passed,
and its three broken copies were rejected. The release bars were not run on this build.

::

    SIGNOFF OPEN ldpc_decoder (not signed off): 26 passed; open: crossings, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
