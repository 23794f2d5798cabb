Second closing pass
===================

``make signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 472d02c with an
empty build folder, from 11:26 to 14:10, and ended SIGNOFF FAIL (24 checks pass; rtl and clocks fail on
pending rows under which nothing fails any more and on the port skew; electrical open on 13 slew pins). The
clone was then brought up to date, each time before the ECO stage ran again: commit fde6ec7 (the ECO fed
late port-register leaves, stopped, below), commit 903114e (ECO with the slew swaps only) and commit 042012e
(the pending list) before the sign-off. The stages before the ECO ran on the inputs of commit 472d02c, which
are the same in commit 042012e, and every stage is content-stamped. The second sign-off run ended
SIGNOFF OPEN: 26 checks pass, clocks is open on the port skew. ``runs/signoff.csv`` is that run's record.
Every SRAM timing, power and IR figure rests on the macros' typical-only views and is an estimate.

Changes since the closing pass
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - open item of the closing pass
     - change, with its record
   * - rtl: three converter registers merged
     - the cost registers keep their names through synthesis (``rtl_registers.rst``); rtl passes 7 of 7
   * - clock slew at TT, two far clock pins
     - far register clock pins hang on the nearest leaf of their clock (``slew.rst``); worst clock slew 49.9 ps
       against 60 ps
   * - slew on unit B's select net
     - signal fanout capped at 64 at the tree and global-route repairs (``slew.rst``); the 13 pins left over
       the limit after routing sat behind hold buffers and flop outputs, and the ECO swaps their 7 drivers
       to SLVT
   * - the clk port's slew (found in the first attempt of this pass)
     - a BUFx12f at the clk pin
   * - fast hold after the incremental route
     - up to two further hold rounds at global routing

Flow
----

::

    flow: place: worst slack max 15.14, tns max 0.00
    flow: cts: 5 far register clock pins moved to a leaf
    flow: cts: clk port buffered at its pin by clkbuf_port_clk17475
    flow: cts: 4036 hold buffers
    flow: cts: after repair and placement, slow setup WNS 16.4 ps TNS 0.0 ps, hold WNS 19.8 ps TNS 0.0 ps
    flow: cts: after repair and placement, fast setup WNS 184.0 ps TNS 0.0 ps, hold WNS 12.7 ps TNS 0.0 ps
    flow: global route: before repair, slow setup WNS -124.6 ps TNS -3629.3 ps, hold WNS -28.1 ps TNS -904.2 ps
    flow: global route: after repair, slow setup WNS -32.7 ps TNS -58.0 ps, hold WNS 4.0 ps TNS 0.0 ps
    flow: global route: after hold round 1, fast setup WNS 177.1 ps TNS 0.0 ps, hold WNS 12.3 ps TNS 0.0 ps
    flow: global route: 2298 cells added by repair
    flow: detailed route: 0 violations left

Global routing had no overflow (593,390 um estimated). Detailed routing took 40 minutes at eight threads on
this machine, for 482,437 um of wire and 734,428 vias.

ECO stage
---------

::

    flow: eco: routed, slow setup WNS -26.6 ps TNS -139.4 ps, hold WNS 15.0 ps TNS 0.0 ps
    flow: eco: speed round 1, 52 cells to SLVT, slow setup WNS 5.7 ps, fast hold WNS 2.4 ps
    flow: eco: slew round 1, 7 drivers to SLVT (hold18541 hold18586 bank_read_data_52_reg hold18990 bank_read_data_9_reg bank_read_data_20_reg), 0 slew violations, fast hold WNS 2.4 ps
    flow: leakage recovery: 16887 cells swapped to RVT in 11 batches, LVT 63.0%, RVT 36.5%, SLVT 0.4%, slow setup WNS 6.5 ps, fast hold WNS 6.9 ps, 0 slew violations, 285 s
    flow: eco: 0 cells moved, resized or added, 0 nets changed

The first sign-off run found 13 pins over the 320 ps limit at SS (worst _71217_/B1, 350.2 ps), the same
count as the flow's analysis. Their nets are driven by hold buffers of the smallest delay size (HB4xp67,
which the recovery had made RVT) over about 30 um of wire (12.6 fF), and by three bank read-data flops. The
slew round swaps each such driver to SLVT, which keeps footprint and wires; fast hold stayed at +2.4 ps.

A first version of the stage (commit fde6ec7) also fed each leaf with a port register more than 30 ps after
the mean from a new BUFx12f higher in its branch. It found six leaves, two more than intended (40.5 and
40.6 ps, under the limit), and on the new nets, which have no extracted parasitics, setup at SS fell to
-83.6 ps and hold at FF to -38.4 ps; the speed round stopped on hold and the run was stopped. A trial of the
same step at global routing, before the repair, stopped on ``[ERROR EST-0104] inconsistent parasitics
state`` at repair_design. Neither is in the flow.

Results
-------

The final database measures 17,984 um2 without fill (56.68% of the core). The own measurements::

    targets: utilization 0.5668 (17983.7702 um2 over 31728.4128 um2)
    targets: LVT     42623 cells   63.02%
    targets: RVT     24720 cells   36.55%
    targets: SLVT      294 cells    0.43%
    skew (late max - late min) 107.5 ps
    skew (late max - late min) 83.5 ps
    scan shift: PASS, all 8 chains shift
    four_state: PASS, no control output unknown after the reset

.. list-table:: Leakage at TT by Vt class (macros estimated)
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
   * - macros
     - 1,160.100 uW
     - 1,160.100 uW
   * - total
     - 1,263.032 uW
     - 1,239.378 uW

Sign-off (second run, 26 pass)::

    PASS  electrical   13 of 13 items passed, 535 s
    PASS  slack        36 of 36 items passed, 536 s
    OPEN  clocks       7 of 10 items passed, 717 s
            fail port_skew/func/SS/clk: 0.07374 ns (at most 0.04445), u_control.unload_read_address_6_reg/CLK at 0.3856, mean 0.3118; 9 of 284 port registers over
    PASS  ir           2 of 2 items passed, 742 s
    PASS  rtl          7 of 7 items passed, 897 s
    SIGNOFF OPEN ldpc_decoder (not signed off): 26 passed; open: clocks

Figures of that run: setup +6.5 ps at SS, hold +6.9 ps at FF, IR drop 1.15% on VDD and 1.21% on VSS, power
115.6 mW at TT (estimate), clock skew 100.7 ps, clock slew 49.9 ps, port skew 73.7 ps.

Port skew
---------

The nine registers over the limit are the ten u_control.unload_read_address registers' leaf (eight of them
are on port paths from m_axis_tready) and u_packer.active. Both leaves belong to the packer's gated branch,
whose gate stands at (138.2, 79.7) um; the leaves stand 80 and 47 um west of it and hang on the branch's
second level (10 loads, 55.6 fF) over long wires, so their stage takes 104 and 91 ps at SS where the
branch's other leaves take about 62. The tree stage's placement estimate put these registers 34.9 ps after
the mean; extracted, they are 73.7 ps after it. The first run of the closing pass passed at 40.6 ps. The
fix belongs to the tree stage, where the repairs follow it, and has not been made. (Later attempts at the
tree stage, in ``port_skew.rst``, found the cause in placement instead.)

Not run
-------

The CI command was not timed on this commit. The release run (a ``make signoff`` of the release commit and
``signoff run --release``) was not started.
