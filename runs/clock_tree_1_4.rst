Clock tree and hold recovery, release 1.4 work
==============================================

Release 1.3 left the clock tree as the weakest part of the layout. This record gives the release 1.3 tree as
the new tree report reads it, the trials of the new tree at the tree stage, and the working runs of the flow
with it. None of these runs is the release run; release 1.4 is not yet built from a clean clone.

The figures come from ``flow/clock_tree_report.tcl`` (``make tree-report-cts``, ``tree-report-grt``,
``tree-report-final``), which reads one stage database with one corner's Liberty loaded per session: placement
estimates for ``4_cts``, the global routes for ``5_1_grt`` and the extraction ``6_final.spef`` for ``6_final``.
Arrivals are late rising arrivals at the clock pins with the functional constraints and their 5% derates, so
they read higher than the tree stage's own aim figures, which take the midpoint of the early and late arrival.

Release 1.3 measured
--------------------

The release 1.3 build was made again from its record commit 9e89574 (``make build/flow/6_final.odb THREADS=8`` in a clone), and
the report read its three databases. On the final database it gives the release record's figures exactly.

.. list-table:: Release 1.3 tree by stage (ps, um, counts)
   :header-rows: 1

   * - figure
     - 4_cts
     - 5_1_grt
     - 6_final
     - target
   * - transition at clock-net input pins, TT
     - 168.8
     - 282.5
     - 244.0
     - at most 80
   * - transition at register clock pins, TT
     - 29.9
     - 52.3
     - 51.3
     - at most 60
   * - buffer to the centre of its loads
     - 89.3
     - 89.3
     - 89.3
     - at most 30
   * - skew over all registers, SS
     - 126.8
     - 134.1
     - 147.2
     - at most 80
   * - skew within unit A's branch, SS
     - 58.0
     - 129.8
     - 112.7
     - at most 50
   * - skew within the ungated branch, SS
     - 83.8
     - 92.0
     - 99.6
     - at most 50
   * - latest insertion delay, SS
     - 467.5
     - 488.6
     - 463.3
     - at most 400
   * - hold buffers in all
     - 3,759
     - 4,881
     - 4,881
     - at most 2,000
   * - hold buffers on scan links
     - 2,997
     - 3,544
     - 3,544
     - at most one per change of leaf
   * - hold buffers on SRAM inputs
     - 371
     - 371
     - 371
     - at most 371

Of the SRAM clock pins at the final stage, the four bank macros and the check-state memory stand 41.6 to 80.2
ps before their own registers at SS (28.6 to 69.4 ps at FF), and the four edge FIFOs 18.7 to 27.4 ps before
them at SS (12.2 to 19.3 ps at FF). No macro lies within 20 to 40 ps at both corners.

Scan-link hold buffers of release 1.3
-------------------------------------

The report walks each chain from its first flop through the SI pins and classes each link by the two flops'
clock leaves: the same leaf net, sibling leaves (leaf drivers on one parent net), the same branch (one clock
gate's output or the ungated tree) or another branch. The plan's 3,108 are the hold buffers whose paths end on
scan inputs alone; the walk finds 3,544 hold buffers between two chain flops in the final database.

.. list-table:: Release 1.3 links and their hold buffers, final database
   :header-rows: 1

   * - class
     - links
     - links with a hold buffer
     - hold buffers
   * - same leaf
     - 4,723
     - 7
     - 7
   * - sibling leaves
     - 2,888
     - 1,137
     - 1,143
   * - same branch
     - 979
     - 537
     - 565
   * - other branch
     - 1,731
     - 1,226
     - 1,829

A link inside one leaf almost never needs a buffer, a link between leaves needs about half a buffer on average,
and only the links between branches need more than one each (1.06). So at most one buffer per change of leaf
is a reachable target once the chains stay inside branches, and the band stitching's 5,598 changes of leaf,
1,731 of them between branches, are what cost the buffers.

Unit A against unit B
---------------------

The ten clock buffers farthest from their loads in release 1.3 are all upper-level buffers of the tree
builder's grid, six of them on unit A's gated branch (``clkbuf_5_25`` to ``clkbuf_5_31__f_check_a_clock``, 61.5
to 78.7 um from the centre of the leaf buffers that they drive) and three on the ungated branch (up to 89.3 um).
Unit B's farthest is 49.4 um. The ten worst clock transitions at TT (192.0 to 244.0 ps) are all leaf-buffer
inputs on those nets, eight of them on ``clknet_5_28__leaf_check_a_clock``. The builder places the level above
the leaves on its own H-tree grid and assigns the leaf clusters to the grid's taps; unit A's registers cover a
region whose clusters fall far from the grid points, unit B's do not. The slow transitions make those leaves
about 100 ps late, which is unit A's spread of 112.7 ps at SS. A trace of the tree stage showed the same
branch wandering between levels: one check unit's path ran (152, 60), (121, 59), (108, 83), (88, 117), (66, 124)
and back to its leaf at (92, 88) um.

The fix rebuilds the levels above the leaves below each clock gate and below the ungated register root by
place (``tree_rebuild_upper`` in ``flow/tree_balance.tcl``): the leaves are grouped by cuts across the longer
side of their box, six loads a buffer, each buffer at the centre of its loads, level by level up to the root.

Power by group, release 1.3
---------------------------

From sign-off's ``power`` item on the release 1.3 build (``signoff run ... --only power``, the workload's
activity at TT), in mW:

.. list-table::
   :header-rows: 1

   * - total
     - clock network
     - registers
     - combinational cells
     - macros (estimate)
     - leakage
   * - 116.28
     - 12.13
     - 14.18
     - 10.34
     - 79.63
     - 1.23

Trials at the tree stage
------------------------

Each trial ran the tree stage on the release 1.3 scan database (``3_2_scan.odb``) with four threads, and was read
from the stage's log and a trace of the latest and earliest registers. Figures are the stage's own midpoint
arrivals on the placement estimate.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - registers before balancing, SS
     - after balancing
     - finding
   * - 1
     - every buffer moved to the centre of its loads, repeaters beyond 45 um, balancing to the latest
       register
     - 385 to 498
     - 533 to 586
     - each round's target rose with the buffers it added; the port buffer's wire reached 137 ps at SS
   * - 2
     - fixed target, whole buffers below it
     - 367 to 479
     - 441 to 484, skew 42
     - chains of single-load buffers collapsed onto their loads
   * - 3
     - chains spread between their ends, the builder's delay chains removed, reach 70 um
     - 351 to 441
     - 407 to 444, skew 37
     - unit B's path wandered between levels (above)
   * - 4
     - levels above the leaves rebuilt by place, six loads a buffer
     - 251 to 420
     - 360 to 424, skew 64
     - leaves left unbalanced where a leaf buffer also drives other leaves; 1,199 hold buffers after repair

A fanout of four gave one level more and a later tree (294 to 468 before balancing), so six was kept. The
first rebuild had given each small group a buffer of its own (341 buffers for 373 leaves); cutting by whole
groups fixed that.

Working runs
------------

Both working runs ran ``make signoff`` on a build whose stages up to the trial stitching came from the release
1.3 scripts, which these commits do not change. Neither is a release run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - run 1
     - run 2
   * - scripts
     - 22f11e7
     - uncommitted state before 867fdf0 (slices after the SRAMs, shared taps)
     - 867fdf0, the repairs in their own session (11f11dd)
   * - hold buffers after the tree stage
     - 3,759
     - 1,221
     - 1,382
   * - cells added at global routing
     - 1,218
     - 2,373
     - 566
   * - setup at SS after the global route's repair
     - -34.6 ps
     - -59.4 ps
     - -21.1 ps
   * - setup at SS after routing, before the ECO stage
     - -40.3 ps
     - -44.7 ps
     - +3.1 ps
   * - hold at FF after routing, before the ECO stage
     - not recorded here
     - +5.3 ps
     - +2.7 ps
   * - hold buffers in all, final (tree report)
     - 4,881
     - 3,453
     - not read
   * - hold buffers on scan links, final
     - 3,544
     - 242
     - not read
   * - skew over all registers at SS, final (tree report)
     - 147.2 ps
     - 162.5 ps
     - not read; 139.5 ps at global routing
   * - latest insertion delay at SS, final
     - 463.3 ps
     - 530.4 ps
     - not read; 570.1 ps at global routing
   * - sign-off
     - SIGNOFF PASS
     - failed: structure, equiv, rtl, gatesim, slack, clocks (port skew)
     - SIGNOFF FAIL: structure, equiv, rtl, gatesim, slack, power, ir, record

Both runs' sign-off failures come from two faults of the new tree stage, fixed in ede423e and not yet run:

- The SRAM feed search walked through clock gates, so run 1 clocked ``u_bank_2`` and run 2 clocked
  ``u_check_state`` and ``u_bank_3`` from gated nets. equiv and rtl found the macro clock inputs changed
  ("2 of 1397 macro inputs differ"), and the gate-level bench failed on the output data. Power, IR and the
  record fail with the workload.
- The rebuild of the levels above the leaves destroyed the drivers of the tree builder's inverter dummy loads
  and left 69 of them undriven (structure).

Also open from these runs: a setup miss of -19.8 ps (run 1) and -10.0 ps (run 2) at SS in mode func from
``rst_n`` to ``_58071_/B``, not yet read; in run 1 the output slice stood 46.3 ps after the register mean at SS
(port skew, limit 44.45 ps), where its aim had been reached only to 9.9 ps by tap choice, which the delay
buffers of run 2 replaced. The tree balanced on placement estimates reads much later and more skewed at global
routing (run 2: skew 100 ps on the tree stage's estimate, 139.5 ps at global routing), so the balancing needs
the global route's parasitics or a tree with less wire per stage; the skew, insertion-delay and SRAM-offset
targets are open. A third run with ede423e was started and stopped unfinished at the end of the session.

Working run 3 and the trials that set the release flow
------------------------------------------------------

Working run 3 ran ``make signoff THREADS=8 SIGNOFF_CORES=4`` on ede423e from an empty build. Its sign-off passed
structure, equiv, rtl, gatesim, power and IR, which the first two runs had failed, and failed three items:

- slack: setup from ``rst_n`` to ``_58071_/B`` in mode func at SS, -6.6 ps. The input's 500 ps bound counts from
  the register mean (the port budget's reference), which stood at 399.6 ps at SS after routing, and the path
  needs about 56 ps for its input buffer, inverter and the first flop's setup.
- electrical: 322.3 ps of transition at SS at ``u_bank_2.ram_write_data_46_reg/SI`` (limit 320 ps). The
  restitched chain ran from ``issue_column_b_2_reg`` at the west edge to a bank register 140 um away, and the
  link hung on the driver's functional net.
- record: cell area 9,278.3 um2 against the recorded 9,640.5, wire length 518,440 um against 508,100.

Two of the project's checks failed as well: the views check found two scan pins 0.96 um apart (place_pin had
moved an off-track slot to the nearest M5 track), and the tree report's chain-length bad copy was rejected with
the right message but the expected pattern did not match it, since the flop names carry brackets.

Each fault was fixed at its cause in 150228b, together with three changes to the tree that the trials below
measured. The trials ran the tree stage and global routing on run 3's placement with six threads, in build
folders of their own, and were read with the tree report.

- Trial 5: tree buffers and clock gates on SLVT, and the levels above the leaves cut so that a group straddles
  as few macros as possible. The register mean on the tree stage's estimate fell from 409.8 to 356.4 ps. At
  global routing the repair's incremental route rerouted ``clknet_tree_check_a_75`` (five loads over a 155 um
  box) round a bank: its guides grew from 64 to 100 boxes, 50 of them on M4, and its wire delay to one load
  reached 72.7 ps. Routed without the ECO stage, the trial missed setup by 76.6 ps at SS. A trial of the
  first global route with clock nets on M5 to M7 instead of M4 to M7 gave a later latest register (444.7
  against 426.8 ps, midpoint arrivals), so the layers stay.
- Trial 6: trial 5, plus leaf balancing (a leaf still two delay buffers short of the target gets them; the
  packer's leaves beside its far group had spread 73 ps), the SRAM buffer at the macro pin (its 25 fF pins had
  seen 114 ps at TT behind 59 um of wire), long scan links buffered beside their drivers, and scan pins on
  tracks.
- Trial 7: trial 6 without the macro-aware cuts.

.. list-table:: Run 3 and the trials, tree report (ps, counts)
   :header-rows: 1

   * - figure
     - run 3, 4_cts
     - run 3, 5_1_grt
     - run 3, 6_final
     - trial 5, 5_1_grt
     - trial 6, 4_cts
     - trial 6, 5_1_grt
     - trial 7, 5_1_grt
   * - transition at clock-net input pins, TT
     - 114.0
     - 140.4
     - 115.7
     - 224.4
     - 66.2
     - 119.9
     - 85.7
   * - skew over all registers, SS
     - 70.0
     - 99.2
     - 116.9
     - 176.2
     - 71.0
     - 77.9
     - 91.1
   * - latest insertion delay, SS
     - 466.8
     - 516.7
     - 497.7
     - 524.5
     - 435.4
     - 450.9
     - 456.0
   * - hold buffers in all
     - 1,243
     - 1,961
     - 1,961
     - 2,013
     - 891
     - 1,830
     - 1,557
   * - hold buffers on SRAM inputs
     - 502
     - 586
     - 586
     - 466
     - not read
     - 332
     - 296
   * - setup at SS after the global route's repair
     - (no route)
     - -21.7
     - (after the ECO stage: +1.4)
     - -85.0
     - (no route)
     - -22.8
     - -30.2

Trial 6 met the skew target at global routing and trial 7 did not; trial 7 had fewer hold buffers and lower
transitions. The macro-aware cuts stay: trial 6 is the only one that met the skew target at global routing,
and both trials meet the hold-buffer targets. Run 3's figures also give the drift of hold from global routing to
extraction: the last hold round at global routing left +15.1 ps at FF, and the routed database read +8.2 ps
before the ECO stage (run 1: +14.7 and +5.3 ps). The 15 ps repair margin covers a drift of 7 to 9 ps with
6 ps to spare, and the ECO stage then had no hold to mend, so it stays at 15 ps.

Power by group on run 3 (``make power-groups``, from sign-off's per-instance table at TT on the workload, with
each macro's stated power added as sign-off adds it): 114.50 mW, of which clock network 10.49, registers 14.14,
combinational cells 10.24 and macros 79.63 (estimate). The release 1.3 figures above were read from the same
table by the same grouping in an earlier session; the committed script has not been run on release 1.3.
