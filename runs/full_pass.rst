First full pass
===============

The first run of the whole flow from synthesis to GDS, on the RTL of commit 82d60c1 (unchanged since) with
the scripts of commit 9b623dc, through ``make`` at eight threads. The clock tree stage was run once at four
threads in a scratch folder to try the HB delay cells, and that database was taken over unchanged, since
the committed script is the one that made it. All SRAM timing figures rest on the macros' typical-only
views with a 10% derate and are estimates.

Outline
-------

The die is fixed at 223.56 x 149.04 um (1.5000:1), with a core of 219.24 x 144.72 um inside a 2.16 um
margin. The size comes from the area that the globally routed run 5 of ``cts_grt.rst`` measured, 17,569 um2
of cells, taps, tree, hold and repair buffers and macros once its 10,329 scan-input ties are left out (they
go at stitching), plus 1% for the repairs after routing, at 56%. The synthesized cells alone fill 52.1% of
that core. The target measurement of the final design gives the figure that counts (below).

Clock tree and hold buffers
---------------------------

Once the chains are stitched, each scan input is a short flop-to-flop path, and hold repair at the tree
with BUFx2 cells alone took 6,745 buffers (492 um2). With the HB delay cells freed for hold repair it took
4,010 (409 um2). The tree itself is unchanged.

::

    flow: cts: after the tree, slow setup WNS -100.0 ps TNS -290.8 ps, hold WNS -82.3 ps TNS -16801.5 ps
    flow: cts: after setup repair, slow setup WNS 15.3 ps TNS 0.0 ps, hold WNS -82.3 ps TNS -16833.6 ps
    flow: cts: 4010 hold buffers
    flow: cts: after repair and placement, slow setup WNS 12.6 ps TNS 0.0 ps, hold WNS 19.4 ps TNS 0.0 ps
    flow: cts: after repair and placement, fast setup WNS 217.4 ps TNS 0.0 ps, hold WNS 11.4 ps TNS 0.0 ps

``flow/clock_report.tcl`` on the tree database (placement estimates), one corner a session:

====== ============================================ ==============
corner register insertion delay min / mean / max    register skew
====== ============================================ ==============
SS     376.3 / 420.4 / 477.3 ps                     101.0 ps
FF     209.3 / 239.5 / 293.0 ps                     83.8 ps
====== ============================================ ==============

The skew is higher than run 5's 69.6 ps at SS. Both extremes are check-unit and check-state registers.

Routing
-------

Global routing had no overflow. Usage of the derated capacity was M2 41.9%, M3 33.1%, M4 22.2%, M5 9.6%,
M6 20.4% and M7 1.1%, for 568,846 um of estimated wire. Repair on the routed estimate added 169 cells:

::

    flow: global route: before repair, slow setup WNS -17.0 ps TNS -240.4 ps, hold WNS 21.5 ps TNS 0.0 ps
    flow: global route: after repair, slow setup WNS -7.4 ps TNS -7.9 ps, hold WNS 18.9 ps TNS 0.0 ps
    flow: global route: after repair, fast setup WNS 209.0 ps TNS 0.0 ps, hold WNS 6.6 ps TNS 0.0 ps

Detailed routing took 79 minutes at eight threads and 24 GB at its peak, with 19,422, 2,776, 1,680, 42,
3, 3 and 0 violations after its iterations, for 452,855 um of wire and 702,665 vias.

ECO on the routed database
--------------------------

``flow/extract.tcl`` extracts the routed wires in a session of its own, and ``flow/eco.tcl`` reads them,
swaps LVT cells with slack to RVT, and would repair setup and hold where a slack is negative. With extracted
wires setup came out 11 ps better than on the global-route estimate:

::

    flow: eco: routed, slow setup WNS 3.9 ps TNS 0.0 ps, hold WNS 22.2 ps TNS 0.0 ps
    flow: eco: routed, fast setup WNS 243.6 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
    flow: leakage recovery: 19590 cells swapped to RVT in 9 batches, LVT 61.7%, RVT 38.0%, SLVT 0.3%, slow setup WNS 4.1 ps, fast hold WNS 6.8 ps
    flow: eco: setup and hold met at both corners, no repair
    flow: eco: 0 cells moved, resized or added, 0 nets changed

The recovery undid three of its nine batches as a whole (1, 5 and 8), because the worst setup slack fell
below its start. In batch 1 it fell to -585 ps at SS, which the per-cell check did not catch and the undo
restored. The cause of that drop was not found. The recovery checks setup and hold but not slew, and three
of the flops that it swapped now break the slew limit (``signoff_first.rst``).

The stage took three tries. With extraction in the same session, the detailed router that followed found
779,413 violations halfway through its first iteration, so extraction moved to a session of its own. A
repair inside an incremental global route then released the wires of five nets whose cells had only
changed flavour, a clock leaf among them, and their detailed route took over 40 minutes before it was
stopped. Outside the incremental route, repair_timing crashed in the router's callback on a flavour swap
(GlobalRouter::addDirtyNet). The stage now repairs, inside the incremental route, only where a slack is
negative, which was not the case here.

Leakage at TT by Vt class (``flow/leakage_report.tcl``, each cell's state-averaged Liberty leakage):

=========== ===================== =====================
class       before recovery       after recovery
=========== ===================== =====================
LVT         59,885 cells, 98.5 uW 40,295 cells, 67.5 uW
RVT         5,207 cells, 0.3 uW   24,797 cells, 3.5 uW
SLVT        218 cells, 3.9 uW     218 cells, 3.9 uW
macros      1,160.1 uW            1,160.1 uW
=========== ===================== =====================

The macros' leakage comes from their typical-only views and is an estimate.

Final design
------------

``make targets`` on ``6_final.odb``:

::

    check_targets: PASS    die aspect: 1.5000 (223.560 x 149.040 um, core 1.5149) (target 1.5 within 1%)
    check_targets: PASS    pins s_axis_*: 100 of 100 on west (target west)
    check_targets: PASS    pins m_axis_*: 67 of 67 on east (target east)
    check_targets: PASS    pins clk, rst_n, test_mode, scan_*: 20 of 20 on south (target south)
    check_targets: PASS    SLVT share: 0.33% of 65310 cells (target at most 35.0%)
    check_targets: PASS    RVT share: 37.97% of 65310 cells (target at least 30.0%)
    check_targets: PASS    utilization: 56.06% (17787.5 um2 placed without fill over 31728.4 um2 core) (target 56% within 1 point)

The placed area is 4,671 um2 of logic, 3,769 of flops, 404 of clock tree, 422 of hold buffers (4,179), 234
of repair buffers, 148 of taps, 28 of ties and 8,110 of macros. At 56% and 1.5:1 it would give a core of
218.28 x 145.52 um, within 0.5% of the frozen one.

``flow/clock_report.tcl`` on the final database with its extracted parasitics:

====== ============================================ ============== =================
corner register insertion delay min / mean / max    register skew  setup / hold WNS
====== ============================================ ============== =================
SS     339.5 / 380.5 / 439.9 ps                     100.5 ps       +4.1 / +17.8 ps
FF     193.2 / 221.1 / 273.4 ps                     80.2 ps        +253.0 / +6.4 ps
====== ============================================ ============== =================

The scan shift simulation of the final netlist passes on all eight chains (1,291 or 1,292 cycles each), and
fails on one chain with a link cut, as it must. The GDS was streamed with the platform's layer map (167
cells; the SRAM macros stay empty boxes). Sign-off of this build is in ``signoff_first.rst``.
