Clean-checkout pass
===================

``make signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone of commit f528b05, with
an empty build folder. It ran from synthesis to GDS, the hand-off views, the own checks and the sign-off
command in one piece, in 2 h 58 min of wall time (18:02 to 21:00) and 25 GB at its peak. The RTL is that of
commit 82d60c1, unchanged. All SRAM timing, power and IR figures rest on the macros' typical-only views and
are estimates.

Changes since the first full pass
---------------------------------

Each change answers a miss of the first full pass (``full_pass.rst``, ``signoff_first.rst``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - miss
     - change
   * - IR drop 10.86% VDD, 13.10% VSS
     - M8 and M9 straps of 1.8 um at 10.8 um (1.6 at 21.6 before), M7 at 10.8 um (21.6), M6 0.544 um
       (0.288), M5 0.216 um in the core and macro grids (0.12). The bump arrays are centred on the die, which
       gives VSS 12 bumps (8) and VDD 15 (12).
   * - rtl: the recoded phase state machine
     - synthesis without Yosys's fsm pass (``synth -nofsm``)
   * - slew after leakage recovery
     - the recovery keeps every slew on a swapped cell's output net under 300 ps and leaves out cells
       already over it; repair_design keeps a 20 ps slew margin at the tree and 15 ps at global routing
   * - (duplicated code)
     - the slack report of the tree, global-route and ECO stages is one procedure in ``corners.tcl``

Synthesis without the fsm pass gave 55,145 cells and 7,687 um2 (55,214 and 7,680 before) and 10,323 flops
(10,329).

Flow
----

::

    flow: place: worst slack max 16.76, tns max 0.00
    flow: cts: 4051 hold buffers
    flow: cts: after repair and placement, slow setup WNS 16.9 ps TNS 0.0 ps, hold WNS 18.4 ps TNS 0.0 ps
    flow: cts: after repair and placement, fast setup WNS 219.9 ps TNS 0.0 ps, hold WNS 11.6 ps TNS 0.0 ps
    flow: global route: before repair, slow setup WNS -10.1 ps TNS -152.1 ps, hold WNS 2.2 ps TNS 0.0 ps
    flow: global route: 247 cells added by repair
    flow: global route: after repair, slow setup WNS 0.2 ps TNS 0.0 ps, hold WNS 17.8 ps TNS 0.0 ps
    flow: global route: after repair, fast setup WNS 215.7 ps TNS 0.0 ps, hold WNS 6.7 ps TNS 0.0 ps
    flow: eco: routed, slow setup WNS 15.2 ps TNS 0.0 ps, hold WNS 22.3 ps TNS 0.0 ps
    flow: eco: routed, fast setup WNS 235.3 ps TNS 0.0 ps, hold WNS 5.4 ps TNS 0.0 ps
    flow: leakage recovery: 19597 cells swapped to RVT in 7 batches, LVT 61.4%, RVT 38.1%, SLVT 0.5%, slow setup WNS 15.2 ps, fast hold WNS 5.4 ps, 31 slew violations
    flow: eco: setup and hold met at both corners, no repair

Global routing had no overflow, with usage of the derated capacity of M2 42.1%, M3 34.8%, M4 23.2%, M5
10.7%, M6 20.1% and M7 1.3% for 578,247 um of estimated wire. Usage is within a point of the first
pass's on every layer. Detailed routing took 81 minutes at eight threads (79 in the first pass), with
12,733, 2,089, 1,521, 29, 3, 3 and 0 violations after its iterations, for 458,406 um of wire and 709,982
vias.

The slew margins of the repairs did not remove the slew violations: OpenROAD counted 31 on the extracted
wires before the recovery, and the recovery added none. As in the first pass, its first batch dropped setup
to -540 ps at SS and was undone as a whole. The cause is still not found.

Leakage at TT by Vt class (``flow/leakage_report.tcl``):

=========== ===================== =====================
class       before recovery       after recovery
=========== ===================== =====================
LVT         59,729 cells, 98.4 uW 40,132 cells, 66.9 uW
RVT         5,343 cells, 0.3 uW   24,940 cells, 3.6 uW
SLVT        332 cells, 5.6 uW     332 cells, 5.6 uW
macros      1,160.1 uW            1,160.1 uW
=========== ===================== =====================

Own checks
----------

::

    check_targets: PASS    SLVT share: 0.51% of 65404 cells (target at most 35.0%)
    check_targets: PASS    RVT share: 38.13% of 65404 cells (target at least 30.0%)
    check_targets: PASS    utilization: 56.13% (17808.0 um2 placed without fill over 31728.4 um2 core) (target 56% within 1 point)
    check_targets: info    outline at 56% and 1.5:1 for the measured area: core 218.403 x 145.602 um, die 222.723 x 149.922 um
    scan shift: PASS, all 8 chains shift
    scan shift: the cut in chain 4 was detected as expected
    four_state: PASS, no control output unknown after the reset
    four_state: the unknown outputs were detected as expected

Die aspect (1.5000) and pin edges pass as before. ``flow/clock_report.tcl`` on the final database with its
extracted parasitics:

====== ============================================ ============== =================
corner register insertion delay min / mean / max    register skew  setup / hold WNS
====== ============================================ ============== =================
SS     321.1 / 360.5 / 396.7 ps                     75.6 ps        +15.2 / +22.4 ps
FF     185.5 / 209.9 / 243.3 ps                     57.8 ps        +217.7 / +2.5 ps
====== ============================================ ============== =================

The skew fell from 100.5 ps at SS. Sign-off of this build is in ``signoff_clean.rst``. The layout picture
(``final.png``) was drawn again from this build's final database with the picture script of the next
commit, which also hides the supply pins that now cover the M9 straps.

IR drop
-------

The drop fell from 10.86% to 3.34% on VDD and from 13.10% to 3.12% on VSS, and the average drop from
2.8% to 0.52% on VDD. So the mesh now spreads each bump's current well, and what is left is local.
Maximum VDD drop in each 10 um tile, from the sign-off run's ``VDD.voltage.csv`` (mV, north at the top):

::

     2   2   3   3   .  15  18   .   7   9  10   .   .   .   .   .   6   5   .   1   1   1   1
     2   3   6   6   .   8  10   .   6   7  16  20  22  23  23   .   5   5   .   7   7   4   2
     1   2   3   3   3  10  14   8   9   8   6   5   8  23  23   7   6   6   6   6   5   3   2
     3   5   5   5   6   7   9  10  11  10   8   8  10  11  11   9   6   5   6   6   6   4   2
     1   1   2   4   5   6  14   .  17   8   6   5   7   8  16  14   3   3   3   1   1   0   0

(the tiles 140 to 150, 90 to 100, 60 to 70, 30 to 40 and 10 to 20 um from the south edge). The worst VDD
points lie along the south edge of the macro row and at a row end near (140, 63), where two clock leaf
buffers sit. On VSS the whole south strip drops 13 to 22 mV, worst at the edge FIFO of check unit B
(21.8 mV), because the nearest VSS bump row lies 37 um from the south edge, 25 um further in than the VDD
row. The next grid needs more M5 straps along the macro row's edge and over the FIFOs, and VSS feed points
nearer the south edge.
