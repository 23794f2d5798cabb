Placement at ENTRIES 6
======================

The flow from synthesis to detailed placement on the RTL of commit 1add558 (ENTRIES 6, D 45), with the
macro power grid fix of this run (below). Six threads.

Results
-------

::

    flow: floorplan: standard cells 8163.6 um2, macros 8110.3 um2
    flow: floorplan: core 208.764 x 139.320 um, die 213.084 x 143.640 um
    flow: scan swap: 9195 flops replaced by scan flops
    Design area 17361 um^2 60% utilization.
    flow: place: worst slack max -4.01, tns max -16.92

================================== ======================================
figure                             value
================================== ======================================
logic cells after synthesis        49,338 (9,195 flops, 5 clock gates)
utilization of the floorplan       55.95% (cells after the scan swap and macros over the core)
core, aspect                       208.76 x 139.32 um, 1.498
placed standard cells              70,866 and 4,801 taps
threshold mix (placed, no taps)    LVT 58,925 (83.1%), RVT 10,156 (14.3%), SLVT 1,785 (2.5%)
WNS, TNS (SS, func)                -4.0 ps, -16.9 ps
slew, capacitance, fanout          no violation
================================== ======================================

The RVT count is mostly the 9,195 tie cells that hold the scan inputs until the chains are stitched, and
the taps are not counted. The mix at sign-off (SLVT at most 35%, RVT at least 30%) is left to the leakage
recovery stage after routing, which is not built yet.

The five worst endpoints are within 4 ps. They are the merge's select into ``u_merge.posterior`` and the
delta sorter's output ``u_check_a.deltas``. All SRAM timing rests on the typical-only macro views with a
10% derate, so these figures are estimates.

Power grid
----------

The first try of this run stopped in the power grid stage::

    [WARNING PDN-0232] The grid "macros - u_check_b.u_fifo.u_ram_high" (Instance) does not contain any shapes or vias.
    [ERROR PDN-0233] Failed to generate full power grid.

The FIFO macros are 8.36 um wide and the core's M5 straps have a pitch of 10.8 um, so the smaller outline
at ENTRIES 6 left one FIFO between two straps. Each macro grid now has M5 straps of its own at a 2.16 um
pitch, joined to the macro's M4 rails and to the core's M6 straps, and the stage passes
``check_power_grid`` on both nets.

Checks on this run
------------------

``make floorplan-check flow-ci flow-ci-bad-input`` passed (floorplan and scan check, check_setup, macros,
supply pins; the unmatched constraint of ``tests/flow`` was caught), and
``signoff run --early`` on ``3_place.odb`` gave SIGNOFF PARTIAL with lock, placement (taps), constrained,
exceptions and sdc passing.

Not run: the clock tree, hold at FF, routing, and everything after.
