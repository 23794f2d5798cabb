Release 1.4 run
===============

Release 1.4 rebuilds the clock tree and the scan stitching of release 1.3 on the same RTL, testbench,
constraints, outline and locked limits, as planned in the architecture section "Clock tree and hold recovery
(release 1.4)" and reviewed in rows CT-1 to CT-5 of the design review. The trials and working runs that led to
it are in ``clock_tree_1_4.rst``.

``make signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit b923fb8 beside
the working checkout, so that the locked limits and the testbench lock applied and the lock check ran, with an
empty build folder and an empty ``signoff/pending``: 1 h 34 min in all, beside two other runs for part of it.
Then ``signoff run signoff/ldpc_decoder.toml --release -j 6 --out build/signoff/release`` ran on the same
build. The release commit is b923fb8. A first clean run of 150228b was stopped before its ECO stage, because a
six-thread trial of the same scripts had stopped there on a hold path from an SRAM (fixed in 8228f8d); the
release run repeated that trial's figures exactly up to sign-off. The verdicts, as they came out::

    make signoff:        SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff --release:   SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

**The design is signed off.** At the release bars the record passed too (16 of 16 figures within their
tolerance), and the items printed the same notes as below, except that ``coverage`` and ``mutants`` no longer
print the shares of the design's own bench (97.5% of lines, 98.8% of branches, 93.3% and 90.0% of mutants), and
``drc`` ran on the same 69 windows. Every check of the project's own passed in the same run (``make signoff`` exits 0): the scan
shift simulation of the final netlist and its cut run, the scan check on the tree stage's chains and its faulty
copy, the reset simulations, the targets, the clock reports, the tree report at the three stages and its
broken inputs, the leakage report and the views check with its broken copies. The record ``signoff.csv`` is the
``make signoff`` run's (``--record``): against release 1.3, cell area 9,257.7 um2 (9,640.5), power 116.151 mW
(116.277), setup +3.1 ps (+8.3) and hold +4.3 ps (+6.3).

Items whose lines carry notes, from the ``make signoff`` run::

    PASS  equiv        6 of 6 items passed, 64 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  electrical   13 of 13 items passed, 456 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 457 s
            note: paths that touch fakeram7_64x256, fakeram_256x128, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  rtl          7 of 7 items passed, 874 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 1 of 33784 compare points rest on 20000 random cycles (state_read_address_a_4)
    PASS  drc          3 of 3 items passed, 1151 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128, fakeregfile_64x64
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
            note: 128977 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1314 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

The ``rtl`` and ``equiv`` items compare in functional mode only and leave the eight ``scan_out`` ports out, and
``rtl`` rests one compare point on random cycles, as in release 1.3. The scan paths are covered by the own
shift simulation of the final netlist, not by either item. The four surviving mutants of the ``mutants`` item
are those of ``mutants.rst``; the bench is locked for this release, so no test was added for them.

Targets of the release
----------------------

Tree figures come from the tree report on the final database (``make tree-report-final``, extracted
parasitics, one corner a session, late rising arrivals with the 5% derates); the sign-off figures from the
``make signoff`` run's ``clocks``, ``slack`` and ``power`` items; power by group from ``make power-groups`` on
sign-off's per-instance table. SRAM timing and power rest on the typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.3
     - release 1.4
     - target, state
   * - transition at any clock-net input pin, TT, extracted
     - 244.0 ps
     - 115.3 ps (``clkbuf_balance_21_0/A``); register clock pins 40.8 ps
     - at most 80 ps: missed
   * - distance from a buffer driving leaf buffers or clock pins to the centre of its loads
     - 89.3 um
     - 63.7 um (one repeater with one load); 28.9 um for every other buffer
     - at most 30 um: missed
   * - skew over all registers, SS
     - 147.2 ps (sign-off 135.8 ps)
     - 86.3 ps (sign-off 81.4 ps)
     - at most 80 ps: missed
   * - skew within each branch, SS
     - up to 112.7 ps
     - free branch 63.3 ps, unit A 53.9 ps; the seven others 2.2 to 47.5 ps
     - at most 50 ps: missed in two branches
   * - latest insertion delay, SS
     - 463.3 ps
     - 424.6 ps (register mean 343.4 ps in sign-off)
     - at most 400 ps: missed
   * - each SRAM clock pin against the mean of its own registers, SS and FF
     - not measured; 12 to 80 ps early
     - 18.7 to 77.3 ps early; bank 2, the check-state memory and both FIFOs of unit B within 20 to 40 ps at both
       corners, unit A's FIFOs 18.7 to 19.7 ps early at FF, banks 0, 1 and 3 43.3 to 77.3 ps early at SS;
       sign-off setup on the SRAM paths met
     - 20 to 40 ps early: met for 4 of 9 macros
   * - setup at SS after routing, before the ECO stage
     - -40.3 ps
     - -15.5 ps (+3.1 ps after the ECO stage and in sign-off)
     - at least -15 ps: missed by 0.5 ps
   * - hold buffers in all
     - 4,881
     - 1,830
     - at most 2,000: met
   * - hold buffers on scan links; on SRAM inputs
     - 3,108 (3,544 between chain flops); 371
     - 183 between chain flops, on 1,267 changes of leaf; 332
     - at most one per change of leaf; no more than 371: met
   * - power at TT on the workload (estimate)
     - 116.28 mW: clock network 12.13, registers 14.18, combinational 10.34, macros 79.63
     - 116.15 mW: clock network 12.11, registers 14.17, combinational 10.24, macros 79.63
     - no higher: met

Two attempts address each missed figure: the rebuilt tree of working runs 1 to 3 and the trials 5 to 7 of
``clock_tree_1_4.rst`` that set this flow. The release 1.3 builder's tree, whose figures stand in the table for
comparison, was not aimed at these targets and is no attempt at them (this sentence corrects an earlier
wording that counted it as one of three). What limits each:

- Transition and skew: the top net of unit A's gated branch, ``clknet_tree_check_a_75``, drives five loads over
  a 155 um box across bank 2, and its routed wire gives 115.3 and 104.4 ps at two buffer inputs (every other
  clock-net input is at 75.2 ps or less). The same net and the free branch's upper nets, routed round the banks,
  make unit A's and the free branch's spread; the other seven branches are within 47.5 ps. Splitting the top
  levels by length as well as by count, or steering those nets over the banks on M6, is the next step.
- Distance: the repeater that carries the packer's far group (ten registers about 130 um from the rest) stands
  between its two ends by design; every buffer that drives leaf buffers or clock pins is within 28.9 um.
- Insertion delay: the clk pin is on the south edge and the port buffer, two repeaters and the root levels take
  about 115 ps before the first branch; the SLVT tree took the latest register from 497.7 ps (run 3, LVT) to
  424.6 ps.
- SRAM offsets: the feed is picked among existing tree nets by measured arrival on the placement estimate.
  Banks 0 and 1 were aimed inside the window there (-39.2 and -27.3 ps at SS) and read 9.8 and 16.0 ps earlier
  after extraction; of the six taps tried for bank 3, one gave 50.6 ps early and the others put the pin after
  its registers. Sign-off setup and hold on the SRAM paths are met.
- Setup before the ECO stage: -15.5 ps (TNS -18.8 ps), 0.5 ps outside the target, closed by 24 SLVT swaps in
  the ECO stage.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 run
     - release 1.4 run
   * - setup at SS, both modes
     - +8.3 ps
     - +3.1 ps (mode func, ``u_check_b.edge_column_5_reg`` to ``u_check_b.u_old_message.selection_14_reg``)
   * - hold, both modes
     - +6.3 ps at FF
     - +4.3 ps at FF in mode shift (``scan_in[0]``), +6.4 ps at FF in mode func
   * - clock slew at TT
     - 51.3 ps
     - 40.8 ps (``u_check_b.old_state_56_reg``), 0 pins over 60 ps
   * - port-register skew at SS, TT, FF
     - 31.8, 18.8, 11.8 ps
     - 27.0, 22.1, 21.0 ps, 0 of 241 over 44.45 ps
   * - clock skew and mean register arrival at SS (sign-off figures)
     - 135.8 ps
     - 81.4 ps; 343.4 ps
   * - utilization without fill
     - 56.41%
     - 55.21% (17,516.2 um2 over a 31,728.4 um2 core)
   * - Vt mix after leakage recovery
     - LVT 64.8%, RVT 34.5%, SLVT 0.7%
     - LVT 62.0%, RVT 35.3%, SLVT 2.7% (the clock tree is SLVT)
   * - cell leakage at TT before and after recovery
     - 104.4 and 85.6 uW
     - 176.7 and 154.1 uW, of which SLVT 88.4 uW after; macros 1,160 uW (estimate)

The SLVT clock tree raises the cells' leakage at TT from 85.6 to 154.1 uW (SLVT cells from 9.3 to 88.4 uW),
more than the 60 uW estimated when it was chosen; the total power on the workload is still 0.13 mW lower.

Hold repair margin
------------------

The release run's hold repair at global routing left +11.9 ps at FF (no further round, which starts under 5 ps), and the
routed database read +2.2 ps before the ECO stage: a drift of 9.7 ps, against 6.9 ps in working run 3 and 9.4 ps
in working run 1. The ECO stage's hold round raised it to +4.5 ps by slower flavours on the data paths, and
sign-off read +4.3 ps (in mode shift, from ``scan_in[0]``). The 15 ps repair margin covers the measured drift, and stays.

DRC with other seeds
--------------------

The ``drc`` item ran on the release build with four other seeds, each in its own output folder, beside the
release run's ``--release`` checks: ``signoff run signoff/ldpc_decoder.toml --only drc --seed N -j 2`` (seeds
11 and 12) or ``-j 4`` (13 and 14) ``--out build/signoff/drc_seedN``. Each run draws 69 of the die's 345
windows. Every verdict passed, with no judged marker:

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - verdict
     - markers in rules that stock blocks break too, not judged
   * - ``make signoff`` (default draw)
     - 69 of 345
     - PASS, 3 of 3 items
     - 128,977 in 14 rules
   * - seed 11
     - 69 of 345
     - PASS, 3 of 3 items
     - 124,572 in 15 rules
   * - seed 12
     - 69 of 345
     - PASS, 3 of 3 items
     - 130,308 in 15 rules
   * - seed 13
     - 69 of 345
     - PASS, 3 of 3 items
     - 128,007 in 14 rules
   * - seed 14
     - 69 of 345
     - PASS, 3 of 3 items
     - 128,404 in 16 rules

Read from the extents of the window files that the five runs wrote (the common box of each file's layers,
rounded to 0.1 um), they covered about 170 distinct windows of the 345, so about half of the die has been
checked by the deck; the other half has not.
