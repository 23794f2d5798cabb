Release 1.5 run
===============

Release 1.5 places spare cells in the base layers for later metal-only changes, and makes the third attempt at
the clock tree targets that release 1.4 missed, on the same RTL, testbench, constraints, outline and locked
limits, as planned in the architecture section "Spare cells and the third tree attempt (release 1.5)" and
reviewed in rows SP-1 to SP-5 of the design review. The trials that led to it are in ``clock_tree_1_5.rst``.

First release run, commit 084c2a6
---------------------------------

``make signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 084c2a6 beside
the working checkout, with the lock copied, an empty build folder and an empty ``signoff/pending``, from 07:30
to 08:49. Its verdict, as it came out::

    make signoff:   SIGNOFF FAIL ldpc_decoder (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure,
                    crossings, grid, power, ir, parasitics; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two faults of the spare stage, both read to their cause:

- Every spare cluster's tie cell ``spare_N_tie`` drove a net of the same name. Verilog cannot declare a cell and
  a net of one name, so every item that reads the final netlist stopped in Yosys ("Cannot add cell
  \spare_0_tie because a signal with the same name was already created"): rtl, structure, crossings, equiv,
  gatesim, power and ir. The parasitics item found the 97 tie nets without matching parasitics, and the own
  shift simulation of the tree stage's netlist stopped in Icarus on the same names.
- The spare stage marked its cells dont_touch before ``global_connect``, which leaves a dont_touch cell's
  supply pins open: the grid item found 2,522 supply pins of 1,261 spares on no net.

Setup (+10.0 ps after the ECO stage), hold (+8.3 ps at FF), clocks, electrical, routing, lvs and drc passed in
the same run, and so did the spare report, which did not yet read supply pins or names. Commit 270e522 names the
tie nets ``spare_N_tie_net``, connects the supplies before marking the spares, and makes the spare report check
supplies, names and the wires of loaded spare pins; on this run's final database it fails with 1,358 faults.
On a copy of that database with the tie nets renamed and the supplies connected (no other change),
``signoff run --only equiv,rtl,structure,crossings`` passed all four with the notes of release 1.4 (rtl:
1 of 33,832 compare points on random cycles), so sign-off reads the spares without an entry. That copy is a
probe, not a run of the flow.

Release run, commit 270e522
---------------------------

``make signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 270e522 beside
the working checkout, so that the locked limits and the testbench lock applied and the lock check ran, with an
empty build folder and an empty ``signoff/pending``: 09:18 to 10:41 (GDS at 10:15), beside CI for its first ten
minutes. Then ``signoff run signoff/ldpc_decoder.toml --release -j 6 --out build/signoff/release`` ran on the
same build, beside DRC runs with other seeds. The release commit is 270e522. Its flow stages through the ECO
stage repeated the first release run's figures exactly (the spare changes touch no timing). The verdicts, as
they came out::

    make signoff:        SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff --release:   SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

**The design is signed off.** At the release bars the record passed too (16 of 16 figures within their
tolerance). Every check of the project's own passed in the same run (``make signoff`` exits 0): the scan shift
simulation of the final netlist and its cut run, the scan check on the tree stage's chains and its faulty copy,
the reset simulations, the targets, the clock reports, the tree report at the three stages and its broken
inputs, the spare report on the final database and its faulty copy, the leakage report and the views check with
its broken copies. Sign-off needed no entry for the spares. The record ``signoff.csv`` is the ``make signoff``
run's (``--record``): against release 1.4, cell area 9,388.7 um2 (9,257.7), power 116.79 mW (116.15), setup
+10.0 ps (+3.1) and hold +8.3 ps (+4.3).

Items whose lines carry notes are as in release 1.4, with these figures: ``rtl`` "not a full proof: 1 of 33832
compare points rest on 20000 random cycles (state_read_address_a_4)"; ``drc`` on 69 of the die's 345 windows,
128,840 markers in 14 rules that stock blocks break too, not judged; ``mutants`` 93.3% and 90.0% by the
design's own bench, with the four survivors of ``mutants.rst`` (the bench is locked, so no test was added).

Spare cells
-----------

The spare report on the final database (``make spare-report-final``) passed every item. The spare table is in
*ldpc_decoder specification*, section Spare cells; by region:

.. list-table::
   :header-rows: 1

   * - region
     - gates
     - delay cells
     - flops
   * - west
     - 130
     - 26
     - 13
   * - south west
     - 225
     - 42
     - 21
   * - south east
     - 195
     - 42
     - 21
   * - centre
     - 140
     - 28
     - 14
   * - east
     - 90
     - 18
     - 9
   * - channel of banks 0 and 1, with its mouth
     - 70
     - 14
     - 7
   * - channel of the check state, with its mouth
     - 50
     - 10
     - 5
   * - channel of banks 2 and 3, with its mouth
     - 70
     - 14
     - 7
   * - all, 97 clusters (target: at least 40, 4 and 4 in each region)
     - 970
     - 194
     - 97

Every one of the 62,277 placed cells that are not spares, taps or fillers has at least 10 spare gates, 2 delay
cells and 1 spare flop within 20 um (target 8, 1 and 1). No spare differs from the table: the 97 flops are
SDFHx1_ASAP7_75t_L after leakage recovery, which swapped 19,058 other cells, and after the ECO stage's 76 speed
swaps. The spares take 141.4 um2 (0.45% of the core, inside the 55.62% utilization) and leak 1.1 uW at TT. The
copy without the east region's spares and with one flop swapped was rejected on both, by name. The spare flops
lie in the eight chains (1,303 and 1,304 flops), and the worst register clock slew of the block, 49.6 ps at TT
(limit 60), is on one of them, ``spare_58_flop``.

Clock tree targets
------------------

Tree figures come from the tree report on the final database (``make tree-report-final``, extracted
parasitics, one corner a session, late rising arrivals with the 5% derates); the sign-off figures from the
``make signoff`` run's ``clocks``, ``slack`` and ``power`` items; power by group from ``make power-groups``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.4
     - release 1.5
     - target, state in 1.5
   * - transition at any clock-net input pin, TT, extracted
     - 115.3 ps (unit A's top net)
     - 134.7 ps (``clkbuf_tree_regs_54/A`` on the free branch's top net, 94.2 um wide); unit A's top net
       102.1 ps; register clock pins 49.6 ps
     - at most 80 ps: missed
   * - distance from a buffer driving leaf buffers or clock pins to the centre of its loads
     - 63.7 um (the packer's far-group repeater)
     - 27.5 um (``clkbuf_tree_packer_0``)
     - at most 30 um: met
   * - skew over all registers, SS
     - 86.3 ps (sign-off 81.4 ps)
     - 140.0 ps (sign-off 130.9 ps), from ``u_converter.g_lane[1].u_candidates.symbol_q_26_reg`` at 306.3 ps
     - at most 80 ps: missed
   * - skew within each branch, SS
     - free 63.3, unit A 53.9, seven others 2.2 to 47.5 ps
     - converter 105.0, unit A 87.2, free 67.4; six others 2.0 to 47.2 ps
     - at most 50 ps: missed in three branches
   * - latest insertion delay, SS
     - 424.6 ps (register mean 343.4 ps in sign-off)
     - 446.2 ps (register mean 355.1 ps in sign-off)
     - at most 400 ps: missed
   * - each SRAM clock pin against the mean of its own registers, SS and FF
     - 4 of 9 macros in the window at both corners
     - 3 of 9: unit A's two FIFOs and unit B's high FIFO. Bank 0 40.6 ps early at SS (27.2 at FF), banks 1
       and 2 7.7 and 12.7 ps early at SS (0.1 and 3.9 at FF), bank 3, the check state and unit B's low FIFO
       45.3 to 57.7 ps early at SS (32.3 to 38.3 at FF); sign-off setup and hold on the SRAM paths met
     - 20 to 40 ps early: met for 3 of 9
   * - setup at SS after routing, before the ECO stage
     - -15.5 ps
     - -15.5 ps (TNS -41.2 ps), +10.0 ps after 76 SLVT swaps in the ECO stage
     - at least -15 ps: missed by 0.5 ps
   * - hold buffers in all
     - 1,830
     - 1,542
     - at most 2,000: met
   * - hold buffers on scan links; on SRAM inputs
     - 183 on 1,267 changes of leaf; 332
     - 192 on 1,300 changes of leaf; 388
     - at most one per change of leaf: met; at most 371: missed

The SRAM offsets at global routing, on the same tree, put bank 0 at -41.3 ps at SS and -27.6 at FF, banks 1 and
2 at -8.1 and -13.5 ps at SS, bank 3 at -54.6, the check state at -61.0 and unit B's low FIFO at -49.1 ps, the
same macros inside and outside the window as after extraction; extraction moved each by 0.4 to 4.2 ps at SS, later in every case.

What limits each missed figure:

- Transition, skew and latest insertion: the cut by span leaves the top nets of the free branch (94.2 um) and
  the packer (91.7 um) wider than 60 um, because their loads lie further apart than any grouping can close, and
  those nets give the worst transitions. It also cuts the converter's branch, spread over the west strip and the
  centre, into pairs whose buffers stand midway between far children: its latest register's path runs through
  seven levels over about 200 um from a gate 60 um away, and its earliest register reads 105 ps before its
  latest. Holding the tree at global routing kept the routes that the tree stage estimated, but the estimate at
  the tree stage was already 86.7 ps of skew with this cut (46.1 ps with the cut by count alone). A tree for the
  free and converter branches built from the root outwards, each level near its parent rather than midway
  between its children, is the next step; release 1.4's tree remains the best on these figures.
- SRAM offsets: the taps within 60 um put banks 1 and 2 after the window, which no delay can mend, and the SS to
  FF ratio of about 1.6 below a tap leaves only 32 to 40 ps early at SS inside the window at both corners.
- Setup before the ECO stage: -15.5 ps, 0.5 ps outside, as in release 1.4; the ECO stage closes it.
- Hold buffers on SRAM inputs: 388 against 371, with the SRAM pins earlier than their registers by up to 57.7 ps
  at SS.

Power and leakage
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
     - bar, state
   * - cell leakage at TT after recovery
     - 154.1 uW (clock tree 84.6)
     - 157.6 uW: LVT 60.3, RVT 3.4, SLVT 93.9; spares 1.1 uW, clock tree 89.5 uW
     - 154.1 + 1.1 (spares) + 4.9 (the third attempt's added clock buffers) = 160.1 uW: met, by 2.5 uW, within
       the recovery's spread of about 3 uW between two databases of one design (leakage_recovery.rst; not
       measured again here)
   * - cell leakage at TT before recovery
     - 176.7 uW
     - 181.8 uW
     - reported
   * - power at TT on the workload (estimate)
     - 116.15 mW: clock network 12.11, registers 14.17, combinational 10.24, macros 79.63
     - 116.79 mW: clock network 12.80, registers 14.25, combinational 10.12, macros 79.62
     - 116.15 + 0.14 (the spare cells' own power) = 116.29 mW: missed by 0.50 mW

The power miss is the clock network, 0.69 mW above release 1.4: the third attempt's tree has 1,709 cells that drive clock
nets against 1,632, and its extra levels and the 97 spare flops' leaves toggle every cycle. The spare
cells' own 0.14 mW is mostly the spare flops' clock pins.

Hold repair margin
------------------

The global route's hold round left +15.0 ps at FF, and the routed database read +7.5 ps before the ECO stage, a
drift of 7.5 ps (release 1.4: 9.7 ps). Sign-off read +8.3 ps at FF. The 15 ps repair margin stays.

DRC with other seeds
--------------------

The ``drc`` item ran on the release build with nine other seeds, each in its own output folder, beside the
``--release`` checks and each other: ``signoff run signoff/ldpc_decoder.toml --only drc --seed N -j 2 --out
build/signoff/drc_seedN`` for seeds 21 to 29. Each run draws 69 of the die's 345 windows.

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - verdict
     - markers in rules that stock blocks break too, not judged
   * - ``make signoff`` (default draw)
     - 69 of 345
     - PASS, 3 of 3 items passed
     - 128,840 in 14 rules
   * - seed 21
     - 69 of 345
     - PASS, 3 of 3 items passed
     - 127,284 in 15 rules
   * - seed 22
     - 69 of 345
     - PASS, 3 of 3 items passed
     - 127,327 in 16 rules
   * - seed 23
     - 69 of 345
     - PASS, 3 of 3 items passed
     - 131,467 in 15 rules
   * - seed 24
     - 69 of 345
     - PASS, 3 of 3 items passed
     - 127,818 in 16 rules
   * - seed 25
     - 69 of 345
     - PASS, 3 of 3 items passed
     - 128,571 in 16 rules
   * - seed 26
     - 69 of 345
     - PASS, 3 of 3 items passed
     - 129,248 in 16 rules
   * - seed 27
     - 69 of 345
     - PASS, 3 of 3 items passed
     - 130,665 in 15 rules
   * - seed 28
     - 69 of 345
     - PASS, 3 of 3 items passed
     - 129,499 in 14 rules
   * - seed 29
     - 69 of 345
     - PASS, 3 of 3 items passed
     - 130,089 in 15 rules

Read from the extents of the window files that the runs wrote (the common box of each file's layers, rounded to
0.1 um, as in release 1.4), the 10 draws covered 214 distinct windows of the 345, 62% of the die;
the other 131 windows have not been checked by the deck on this build.
