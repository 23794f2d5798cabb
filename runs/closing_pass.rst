Closing pass
============

The closing pass rebuilt the design with every fix of the closure work, from a fresh clone of commit 7486676
(RTL of 0d24561) with an empty build folder, at eight threads, from 00:08 to 03:42. The clone was brought up to
date while it ran, each time before the stage whose inputs changed ran again: commit 6927e48 (output buffers
only, 15% slew margin) before detailed placement, commit ddb710c (the ECO stage's repair before the leakage
recovery) during detailed routing, and commits ea54d24, 113a98b and 1ed9e49 after the ECO stage had been
stopped or had failed (below), and b234ce6 (the pending list) before the sign-off. Every stage is
content-stamped, so each stage ran on the inputs of commit b234ce6, and ``make signoff`` at that commit
rebuilt nothing before it ran the checks. Two earlier attempts were stopped (``runs.rst``,
``reset_shift.rst``, ``slew.rst``). Every SRAM timing, power and IR figure rests on the macros' typical-only
views and is an estimate.

Changes since the clean pass
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - open item of the clean pass
     - change, with its record
   * - IR drop 3.34% VDD, 3.12% VSS
     - M5 to M9 straps every 5.4 um, M8 and M9 at 1.6 um, macro grid halo 1.6 um (``ir_drop.rst``)
   * - slew at the clock gates' test enables
     - the scan enable tree rebuilt by region after the gates move; scan_en timed in shift (``slew.rst``)
   * - rtl: three registers without a partner
     - the RTL no longer holds the message valid bits and reliabilities twice, nor unit B's constant check
       bit (``rtl_registers.rst``)
   * - the leakage recovery's first batch
     - the batch check re-times before it reads the worst slacks (``leakage_recovery.rst``)
   * - rst_n in shift
     - timed as an input with the scan budget, changing no earlier than 1 ns after the edge
       (``reset_shift.rst``)
   * - views: output arcs 1.5% early at FF
     - output buffers placed at their pins

Flow
----

Synthesis gave 55,175 cells and 7,678 um2 (55,145 and 7,687 in the clean pass) with 10,323 flops.

::

    flow: place: 67 output buffers moved to their pins
    flow: place: worst slack max 9.37, tns max 0.00
    flow: scan enable: 294 buffers removed, 10328 loads
    flow: scan enable: region check_a, 2801 loads, 73 buffers, root at (78.7, 47.1)
    flow: scan enable: region check_b, 2761 loads, 73 buffers, root at (163.4, 53.7)
    flow: cts: 3882 hold buffers
    flow: cts: after repair and placement, slow setup WNS 20.8 ps TNS 0.0 ps, hold WNS 24.4 ps TNS 0.0 ps
    flow: cts: after repair and placement, fast setup WNS 178.4 ps TNS 0.0 ps, hold WNS 13.3 ps TNS 0.0 ps
    flow: global route: before repair, slow setup WNS -68.9 ps TNS -549.0 ps, hold WNS 4.2 ps TNS 0.0 ps
    flow: global route: 856 cells added by repair
    flow: global route: after repair, slow setup WNS -14.9 ps TNS -43.6 ps, hold WNS 8.8 ps TNS 0.0 ps
    flow: global route: after repair, fast setup WNS 209.1 ps TNS 0.0 ps, hold WNS 2.1 ps TNS 0.0 ps

Global routing had no overflow. Against the clean pass, the denser grid took M5's usage of the derated
capacity from 10.7% to 13.2%, M6's from 20.1% to 25.0% and M7's from 1.3% to 2.7%, and the wire estimate
from 578,247 to 593,299 um. Setup before the repair at global routing was 59 ps worse than in the clean pass
(-68.9 against -10.1 ps). The repair left -14.9 ps, on unit B's coefficient inverse registers and on
m_axis_tready into the control, both with wire delays of about 120 ps on single nets.

Detailed routing took 92 minutes at eight threads (81 in the clean pass), with 21,395, 3,089, 2,387, 100, 7,
7 and 0 violations after its iterations, for 478,070 um of wire and 723,996 vias.

ECO stage
---------

On the extracted wires, setup at SS was -59.2 ps on six endpoints of unit B's coefficient inverse (the clean
pass: +15.2 ps), and OpenROAD counted 40 pins over the slew limit, on the same select net::

    flow: eco: routed, slow setup WNS -59.2 ps TNS -159.3 ps, hold WNS 17.7 ps TNS 0.0 ps
    flow: eco: routed, fast setup WNS 216.5 ps TNS 0.0 ps, hold WNS 5.7 ps TNS 0.0 ps

Three versions of the ECO stage ran on this database, and the first two were stopped:

1. repair_timing inside the incremental global route, before the recovery (commit ddb710c), brought setup to
   +6.7 ps with 27 resized cells and one clone. The full timing search of the recovery then found the nets
   without parasitics (+88.9 ps setup, -24.5 ps hold at FF) and undid every batch.
2. With the SPEF read again after the repair and repair_design added for the slews (commits ea54d24 and
   113a98b), the recovery worked (16,503 cells to RVT), but the detailed route of the 140 nets that the
   incremental route had released stopped after 20 minutes::

       [ERROR DRT-1231] Pin u_check_a.deltas_5_reg/SE does not have access point

3. The stage now swaps the cells of the failing paths to SLVT in the database, which keeps every wire
   (commit 1ed9e49), and leaves the slews as they are::

       flow: eco: speed round 1, 51 cells to SLVT, slow setup WNS -4.9 ps, fast hold WNS 5.7 ps
       flow: eco: speed round 2, 12 cells to SLVT, slow setup WNS 6.7 ps, fast hold WNS 5.7 ps
       flow: leakage recovery: 16503 cells swapped to RVT in 5 batches, LVT 65.2%, RVT 34.4%, SLVT 0.4%, slow setup WNS 6.7 ps, fast hold WNS 7.0 ps, 40 slew violations, 167 s
       flow: eco: 0 cells moved, resized or added, 0 nets changed

The recovery kept its first batch, as the fix of ``leakage_recovery.rst`` intends, and undid one cell in its
fifth.

Results
-------

The final database measures 17,856 um2 without fill (56.28% of the core) with 66,026 placed cells. The own
measurements on it::

    targets: utilization 0.5628 (17856.2973 um2 over 31728.4128 um2)
    targets: LVT     43077 cells   65.24%
    targets: RVT     22696 cells   34.37%
    targets: SLVT      253 cells    0.38%
    skew (late max - late min) 109.2 ps
    skew (late max - late min) 85.3 ps
    flow: leakage report: LVT     43077 cells  65.2 %     76.515 uW
    flow: leakage report: RVT     22696 cells  34.4 %      2.713 uW
    flow: leakage report: SLVT      253 cells   0.4 %      4.847 uW
    flow: leakage report: macros      9 cells           1160.100 uW
    views: PASS

.. list-table:: Leakage at TT by Vt class (macros estimated)
   :header-rows: 1

   * - class
     - before recovery
     - after recovery
   * - LVT
     - 59,641 cells (90.3%), 97.652 uW
     - 43,077 cells (65.2%), 76.515 uW
   * - RVT
     - 6,195 cells (9.4%), 0.530 uW
     - 22,696 cells (34.4%), 2.713 uW
   * - SLVT
     - 190 cells (0.3%), 3.684 uW
     - 253 cells (0.4%), 4.847 uW
   * - macros
     - 1,160.100 uW
     - 1,160.100 uW
   * - total
     - 1,261.966 uW
     - 1,244.175 uW

The clock skew at the registers rose from 75.6 to 109.2 ps at SS against the clean pass, and two clock pins
of unit B exceed the clock slew limit at TT. The sign-off runs are in ``signoff.rst``.

Not run
-------

The CI command was not timed on this commit. The release run of the hand-off (a second ``make signoff`` and
``signoff run --release``) was not started.
