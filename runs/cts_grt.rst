Clock tree and global routing
=============================

The first runs of ``flow/cts.tcl`` and ``flow/route_global.tcl``, on the placed database of run place_d49
(commit 82d60c1) before scan stitching, with four threads. They decided how the SRAM clock pins are
clocked. All figures rest on placement or global-route parasitic estimates, and the SRAM figures on the
typical-only views, so they are estimates.

The tree's root is the south clk pin, clock wires are estimated on M5, and the five clock gates are moved to
the centre of their registers (placement had left the check units' gates on the east edge, about 160 um from
their registers). The 13 SRAM clock pins are taken off the tree before clock_tree_synthesis (DR-10) and hung
on the register tree afterwards. The SDC is read again after the tree, then setup is repaired at SS and hold
at FF with a 10 ps margin. Global routing uses layer adjustments of 0.50, 0.35, 0.30, 0.20, 0.15 and 0.15 on
M2 to M7 and repairs setup and hold on the routed estimate.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clock pins joined to
     - register skew SS / FF (ps)
     - SRAM arrival against the register mean, SS (ps)
     - hold buffers at the tree
     - global route, after repair: SS setup WNS / TNS, FF hold WNS (ps)
   * - 1
     - the nearest leaf net
     - 78.7 / 52.4
     - +23 to +53
     - 3,850
     - not repaired: -28.6 / -378.5, -2.6
   * - 2
     - the net above the nearest leaf
     - 136.1 / 111.0
     - -22 to +49
     - 3,591
     - -7.6 / -7.8, -11.6
   * - 3
     - the nearest net one level above any leaf
     - 140.5 / 110.6
     - -37 to +55
     - 3,314
     - -30.7 / -138.3, -6.8
   * - 4
     - a BUFx4 of its own, fed one level above the leaves
     - 60.0 / 49.0
     - +34 to +80
     - 3,993
     - +0.3 / 0, +8.6
   * - 5
     - a BUFx12f of its own, fed two levels above the leaves
     - 69.6 / 54.6
     - -35 to -2
     - 2,387
     - -25.1 / -151.9, +11.0

Runs 2 and 3 hung the SRAM pins straight on a net above the leaves, whose long wires delayed that net's own
registers (bank 0's reached 480 ps), so the skew rose. A buffer of its own for each SRAM (runs 4 and 5) keeps
the register tree balanced. Clocking the SRAMs slightly before their registers (run 5) cut the hold buffers
from 3,993 to 2,387, against about 4,500 in the review's estimate, but left setup at global route 25 ps short.
``flow/cts.tcl`` holds the method of run 5.

Run 5 after the tree:

====== ======================= ======================= ====================================
corner setup WNS / TNS (ps)    hold WNS / TNS (ps)     insertion delay min / mean / max (ps)
====== ======================= ======================= ====================================
SS     +5.1 / 0                +26.4 / 0               339.8 / 371.3 / 409.4
FF     +219.3 / 0              +4.9 / 0                204.8 / 225.1 / 259.3
====== ======================= ======================= ====================================

Global routing had no overflow on any layer in any run; in run 5 the usage of derated capacity was about M2
45%, M3 36%, M4 22%, M5 11%, M6 24% and M7 1%, for about 560,000 um of wire. ``check_antennas`` finds
nothing because the kit's technology LEF has no antenna rules.

The worst paths after global routing in run 5 run from ``u_config.staging_data`` into the converter lanes
(-25.1 ps, an SDFHx1 with 181 ps of slew driving an INVx1 of fanout 9) and through the old-message selection
of ``u_check_a`` (-22.3 ps). The check units' regeneration and generation paths spend 800 to 830 ps in
chains of 8 to 10 XOR cells, and repair at global routing mostly swaps Vt rather than sizing up.

Noticed and not yet acted on: the 10 ps hold margin at the tree is too small, since global routing took 14
to 24 ps of FF hold in runs 2 and 4; the congestion picture shows the layout only, because the heat map was
not populated (GUI-0066); two-corner sessions warn that the FF RVT SIMPLE library links a newer file whose
XOR arcs differ (STA-1111). Run 5 was started by hand with the stage's environment; runs 1 to 4 went through
make. Detailed routing was not started. The stages are not in CI.
