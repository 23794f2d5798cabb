Spare cells and the third tree attempt, release 1.5 work
========================================================

This record gives the trials of release 1.5 at the tree stage and at global routing: the spare cells on the
release 1.4 flow, and the changes of the third attempt at the tree targets, alone and together. None of these
runs is the release run. Every trial ran from one globally placed database of commit fc51afe's flow (release
1.4's RTL, constraints and outline), with the spare stage of ``flow/spares.tcl`` after it, on 6 or 4 threads,
in build folders of their own. Figures come from the tree report (``make tree-report-cts``,
``tree-report-grt``): placement estimates for ``4_cts`` and the global routes for ``5_1_grt``, late rising
arrivals at SS with the functional constraints and their derates. Global-route figures rest on estimates that
read later and wider than extraction; release 1.4 read 77.9 ps of skew there and 86.3 ps on its final
database, but trial 1 below, the release 1.4 tree with the spares, read 143.5 ps on its own global route, so
one route's long clock nets move these figures by tens of picoseconds from one placement to the next.

Spares
------

The spare stage placed 97 clusters of fourteen cells: 19 in the three macro-channel columns and their mouths,
50 on the 22 um grid and 28 on row points that the grid left more than 14 um from every cluster. That is 970
gates, 194 delay cells, 97 flops and 97 ties, 141.4 um2 (0.45% of the core). On the placed database the spare
report passed: the fewest spares within 20 um of any placed cell were 10 gates, 2 delay cells and 1 flop, the
check-state channel held the fewest of any region (50 gates, 10 delay cells, 5 flops), and 967 cells that
global placement left in halos and blockages were counted apart. Detailed placement gave a worst setup slack
of +29.19 ps, as without spares. ``signoff run --early`` on the placed database with spares (``make early``):
SIGNOFF PARTIAL, lock, placement, sdc, constrained and exceptions passed, the rest not run at this stage.

The first trial stopped in the tree stage: the restitching found 10,329 of 10,426 scan flops on the tree,
because the spare flops' clock pins had been skipped (the kit types them CLOCK, not SIGNAL) and stood open.
The stage now connects them and stops on any open input of a spare, and the spare report dumps clock pins and
requires each flop's D, CLK, SE, SI and QN.

Tree trials
-----------

.. list-table:: Trials (figures at global routing unless marked; ps, um, counts)
   :header-rows: 1

   * - trial
     - changes
     - clock-net transition, TT
     - buffer to load centre
     - skew, all registers (tree stage)
     - worst branch skew
     - latest insertion
     - register mean
     - setup after the repair
     - hold buffers
     - clock nets routed anew
   * - 1
     - release 1.4 tree and global routing, with spares
     - 212.2
     - 63.7
     - 143.5 (46.1)
     - 131.4, unit A
     - 517.3
     - 381.4
     - -19.5
     - 2,116
     - not counted
   * - 2
     - trial 1's tree; global routing holds the tree's cells and unresized registers in place
     - 154.8
     - 62.8
     - 133.5 (46.1)
     - 119.7, unit A
     - 507.0
     - 380.2
     - -11.3
     - 1,725
     - 5 of 1,688
   * - 3
     - cut by span and count, repeater chains at their loads, SRAM delays behind taps, trial 2's routing
     - 139.4
     - 27.5
     - 130.4 (86.7)
     - 96.0, converter
     - 469.5
     - 383.6
     - -21.3
     - 1,542
     - 3 of 1,710
   * - 4
     - trial 3 with the cut by count alone
     - 166.2
     - 20.7
     - 139.0 (53.0)
     - 124.6, unit A
     - 542.4
     - 416.7
     - -1.3
     - 1,812
     - 6 of 1,714

What the trials show:

- Holding the tree in place through the global-route repair keeps its routes: with the tree's buffers and
  gates held (an intermediate run of trial 3), 782 of 1,709 clock nets were routed anew, leaves whose
  registers had moved, one from 35.3 to 84.4 um of guide; with unresized registers held as well, 3 to 6 nets.
  It also ended the hold rounds' churn: 671 and 511 cells added by the repair, against 1,143 to 1,273.
- The cut by span takes the widest net above the leaves from 117.5 um (trial 4) to 94.2 um; the top nets of the
  free branch and the packer still span more than 60 um, because their loads lie further apart than any
  grouping can close, and at those levels the cut falls back on count. It lowers the latest register at global
  routing by 38 and 73 ps against trials 2 and 4, and the clock-net transitions by 15 to 27 ps. At the tree
  stage it reads worse (86.7 ps of skew against 46.1): the converter's branch, whose registers spread over the
  west strip and the centre, is cut into pairs whose buffers stand midway between far children, and its latest
  register's path zigzags through seven levels over about 200 um from a gate 60 um away.
- The repeater chain ending at its loads brings the packer's far group to within 30 um (20.7 and 27.5 um). With
  the cut by count alone (trial 4) the free branch's upper nets need chains too, whose far loads become the
  latest registers, and balancing to them raises the register mean by 33 ps at global routing (416.7 ps),
  which the reset input's 500 ps bound counts from; with the cut by span no net needs a chain.
- SRAM feeds: one delay buffer at the tap's driver, driving the wire to the macro's buffer, added 38 ps at SS
  and 20 ps at FF, too coarse for the window; at the macro's buffer it adds about 15 ps. Taps that put a pin
  after its registers (bank 3 in trial 4, banks 1 and 2 in trial 3) cannot be mended by delay, and the SS/FF
  ratio of the tree below a tap (about 1.6) leaves only SS offsets of 32 to 40 ps early inside the window at both
  corners. Four or five of nine macros were in the window at the tree stage, three or four at global routing.

Trial 3's flow is the third attempt (commit 084c2a6; its spare stage was fixed in 270e522, which changes no timing), and its release run is in the release 1.5 record.
