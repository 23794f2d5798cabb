Release 1.3 run
===============

Release 1.3 signs the design off from one clean run. Its only change since the release 1.2 run (commit
6984240, ``release_1_2.rst``) is in the ECO stage's slew round: where an SLVT driver is still over the slew
limit, the drivers of its inputs are swapped to SLVT as well (commit 6c7d907). That round had left one pin
2.6 ps over the limit in the release 1.2 run. The RTL, the constraints, the outline and the locked limits are
those of release 1.2.

``make signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 22f11e7 beside
the working checkout, so that the locked limits applied and the lock check ran, with an empty build folder and
an empty ``signoff/pending``: 1 h 20 min to GDS, 1 h 47 min in all. Then ``signoff run
signoff/ldpc_decoder.toml --release -j 6 --out build/signoff/release`` ran on the same build. The release
commit is 22f11e7. The verdicts, as they came out::

    make signoff:        SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff --release:   SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

**The design is signed off.** At the release bars the record passed too (16 of 16 figures within their
tolerance), and the ``rtl`` and ``equiv`` items printed the same notes as below. The record ``signoff.csv`` is
the ``make signoff`` run's (``--record``); it differs from the release 1.2 record only in the power, 116.277 mW
against 116.276 mW.

Items whose lines carry notes, from the ``make signoff`` run::

    PASS  rtl          7 of 7 items passed, 750 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 1 of 33784 compare points rest on 20000 random cycles (state_read_address_a_4)
    PASS  equiv        6 of 6 items passed, 401 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  electrical   13 of 13 items passed, 504 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 506 s
            note: paths that touch fakeram7_64x256, fakeram_256x128, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  clocks       10 of 10 items passed, 774 s
    PASS  drc          3 of 3 items passed, 1304 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128, fakeregfile_64x64
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
            note: 128827 markers lie in 14 rules that stock blocks break too, and are not judged

So the ``rtl`` item compares the RTL with the synthesized netlist in functional mode only, leaves the eight
``scan_out`` ports out, and rests one of its 33,784 compare points, ``state_read_address_a_4``, on 20,000 random
cycles rather than a proof. ``equiv`` compares in functional mode and leaves the same ports out. The scan
paths are covered by the own shift simulation of the final netlist (all eight chains, and its cut run), not by
either item. ``drc`` ran the deck on 69 of the 345 windows of the die.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 run
     - release 1.3 run
   * - slew and capacitance at SS
     - 322.6 ps on one pin, against 320 ps
     - no pin over
   * - setup at SS, both modes
     - +8.3 ps
     - +8.3 ps
   * - hold at FF, both modes
     - +6.3 ps
     - +6.3 ps
   * - clock slew at TT
     - 51.3 ps, 0 pins over 60 ps
     - 51.3 ps (``u_check_a.old_state_227_reg``), 0 pins over
   * - port-register skew at SS, TT, FF
     - 31.8, 18.8, 11.8 ps
     - 31.8, 18.8, 11.8 ps, 0 of 241 over 44.45 ps
   * - clock skew (sign-off figure)
     - 135.8 ps
     - 135.8 ps
   * - utilization
     - 56.41%
     - 56.41%
   * - Vt mix after leakage recovery
     - LVT 64.8%, RVT 34.5%, SLVT 0.7%
     - LVT 64.8%, RVT 34.5%, SLVT 0.7%
   * - cell leakage at TT before and after recovery
     - 104.4 and 85.6 uW
     - 104.4 and 85.6 uW
   * - IR drop, VDD and VSS (estimate)
     - 1.15% and 1.22%
     - 1.15% and 1.22%
   * - power at TT on the workload (estimate)
     - 116.3 mW
     - 116.3 mW

The run repeated the release 1.2 run stage for stage up to the ECO stage: the same setup figures at global
routing (-34.6 ps after repair) and after routing (-40.3 ps), the same speed and hold rounds. The slew round
then swapped nine drivers to SLVT in its first round, ``_61071_`` among them, and ``place16879`` and
``place16888``, the input drivers of ``_61071_``, in its second, after which no pin was over. The ECO stage
changed nothing else, and leakage recovery ended at the same mix. The abstract, both timing models and the
constraints of both modes are byte for byte those of the release 1.2 build; the netlist differs in the two
swapped cells. The own checks passed: the shift simulation of the final netlist (8 chains) and its cut run,
the four-state reset simulation and its run without a reset, the targets with their bad input, the clock and
leakage reports, and the views check (largest model difference -0.66 ps at SS, -0.65 ps at FF) with its three
broken copies.

Clock tree figures
------------------

Read from the release build while the release run's checks went on; nothing in the flow changed.
``clock_tree_figures.tcl`` (in this folder at commit 9e89574; the flow's ``flow/clock_tree_report.tcl`` took its place in release 1.4) reads ``6_final.odb``, the flow's extraction ``6_final.spef`` and
the functional constraints with one corner's Liberty loaded, so no figure mixes corners::

    BUILD=build/flow CORNER=TT OUT=ct_TT.txt openroad -exit -threads 2 runs/clock_tree_figures.tcl
    BUILD=build/flow CORNER=SS OUT=ct_SS.txt openroad -exit -threads 2 runs/clock_tree_figures.tcl
    BUILD=build/flow CORNER=TT TRACE="<sink>/CLK ..." OUT=ct_trace.txt openroad -exit -threads 2 runs/clock_tree_figures.tcl

Arrivals are late rising arrivals at the clock pins, with the constraints' 5% derate, and skew is the latest
minus the earliest. Its skew at TT, 129.2 ps, is not sign-off's figure (135.8 ps), whose parasitics and method
differ; the branches are the script's. The same script on the release 1.1 and 1.2 builds gives the
comparison below.

.. list-table:: Skew and insertion delay by branch, release 1.3 build (ps)
   :header-rows: 1

   * - branch
     - sinks
     - insertion at SS, min / mean / max
     - skew at SS
     - insertion at TT, min / mean / max
     - skew at TT
   * - all registers
     - 10,329
     - 316.1 / 364.0 / 463.3
     - 147.2
     - 239.6 / 276.7 / 368.8
     - 129.2
   * - unit A, gated (``check_a``)
     - 3,058
     - 334.6 / 355.2 / 447.3
     - 112.7
     - 252.2 / 269.6 / 355.7
     - 103.5
   * - unit B, gated (``check_b``)
     - 3,018
     - 342.6 / 356.2 / 390.7
     - 48.2
     - 259.1 / 268.8 / 300.1
     - 41.1
   * - configuration, gated
     - 1,064
     - 346.7 / 357.0 / 373.9
     - 27.2
     - 261.8 / 270.2 / 286.3
     - 24.5
   * - converter, gated
     - 1,139
     - 332.9 / 367.3 / 378.9
     - 46.1
     - 254.0 / 278.9 / 290.0
     - 36.0
   * - packer, gated
     - 103
     - 380.9 / 402.4 / 408.4
     - 27.5
     - 281.2 / 299.7 / 305.8
     - 24.6
   * - free (no clock gate)
     - 1,702
     - 363.8 / 397.5 / 463.3
     - 99.6
     - 272.6 / 306.6 / 368.8
     - 96.2
   * - input slice
     - 105
     - 339.8 / 342.2 / 345.9
     - 6.1
     - 265.0 / 267.1 / 270.5
     - 5.6
   * - output slice
     - 137
     - 327.8 / 328.6 / 329.6
     - 1.8
     - 255.1 / 255.9 / 256.8
     - 1.7
   * - synchronizer (both stages on their branch, and the internal reset register on the main tree)
     - 3
     - 316.1 / 349.2 / 415.4
     - 99.2
     - 239.6 / 268.4 / 326.0
     - 86.4
   * - SRAM clock pins (not in the register figures)
     - 13
     - 330.4 / 338.7 / 357.8
     - 27.4
     - 248.4 / 255.7 / 273.0
     - 24.5

Ten worst transitions at TT on input pins of clock nets (12,906 pins; buffer and gate inputs counted). All ten
are leaf-buffer inputs, which sign-off's clock slew item does not judge; the worst register pin reads 51.3 ps.

.. list-table::
   :header-rows: 1

   * - ps
     - pin
     - net
   * - 244.0
     - ``clkbuf_leaf_145_check_a_clock/A``
     - ``clknet_5_28__leaf_check_a_clock``
   * - 243.7
     - ``clkbuf_leaf_144_check_a_clock/A``
     - same
   * - 243.4
     - ``clkbuf_leaf_146_check_a_clock/A``
     - same
   * - 241.8
     - ``clkbuf_leaf_147_check_a_clock/A``
     - same
   * - 239.0
     - ``clkbuf_leaf_157_check_a_clock/A``
     - same
   * - 230.0
     - ``clkbuf_leaf_155_check_a_clock/A``
     - same
   * - 226.0
     - ``clkbuf_leaf_154_check_a_clock/A``
     - same
   * - 210.5
     - ``clkbuf_leaf_193_check_a_clock/A``
     - same
   * - 195.3
     - ``clkbuf_leaf_95_clk_regs/A``
     - ``clknet_4_12_0_clk_regs``
   * - 192.0
     - ``clkbuf_leaf_96_clk_regs/A``
     - same

The slice root buffers' inputs read 127.6 ps (input slice) and 108.2 ps (output slice) at TT here, below the
ten above.

Buffers farthest from the centre of their sinks (Manhattan distance to the mean of the sinks' pin centres).
The leaf buffers, which drive register or SRAM clock pins, stand at most 30.4 um from theirs
(``clkbuf_3_3__f_packer_clock``, 4 sinks; then ``clkbuf_group_0_packer_clock`` 28.6, ``clkbuf_leaf_162_check_a_clock``
27.1, ``clkbuf_leaf_38_check_b_clock`` 26.8, ``clkbuf_leaf_125_clk_regs`` 25.9, ``clkbuf_leaf_112_clk_regs``
25.8, ``clkbuf_leaf_113_clk_regs`` 25.3, ``clkbuf_3_1__f_packer_clock`` 24.9, ``clkbuf_leaf_45_check_b_clock``
23.9, ``clkbuf_leaf_44_check_b_clock`` 23.8). The long wires are one level up, where the tree builder's H-tree
puts its last-level buffers on the tree's own grid and not among the leaf buffers that they drive:

.. list-table::
   :header-rows: 1

   * - um
     - buffer driving leaf buffers
     - leaf buffers driven
   * - 89.3
     - ``clkbuf_4_13_0_clk_regs``
     - 19
   * - 78.7
     - ``clkbuf_5_29__f_check_a_clock``
     - 7
   * - 78.3
     - ``clkbuf_5_31__f_check_a_clock``
     - 9
   * - 71.7
     - ``clkbuf_4_15_0_clk_regs``
     - 17
   * - 70.8
     - ``clkbuf_5_30__f_check_a_clock``
     - 13
   * - 69.5
     - ``clkbuf_5_25__f_check_a_clock``
     - 7
   * - 68.5
     - ``clkbuf_4_12_0_clk_regs``
     - 15
   * - 61.5
     - ``clkbuf_5_28__f_check_a_clock``
     - 9
   * - 49.4
     - ``clkbuf_5_10__f_check_b_clock``
     - 13
   * - 45.6
     - ``clkbuf_5_24__f_check_a_clock``
     - 6

Hold buffers (cells named ``holdN`` by hold repair): 4,881 cells, 465.1 um2 (3,997 and 397.7 um2 in release
1.1). Each was followed forward through combinational cells, up to eight levels, to the pins its paths end on:

.. list-table::
   :header-rows: 1

   * - endpoints of the buffer's paths
     - buffers
   * - scan links (a flop's SI) only
     - 3,108 (64%)
   * - other register data pins only
     - 950
   * - register data and scan links
     - 258
   * - port registers (slice and synchronizer flops)
     - 188
   * - scan links and SRAM inputs
     - 183
   * - SRAM inputs only
     - 178
   * - other mixes, or logic beyond eight levels
     - 16

So the largest share sits on the scan links: a link runs from one flop's output straight into the next flop's
SI with no logic between, so where the next flop's clock arrives later, as between branches, the difference
is made up by buffers. Buffers
whose paths reach an SRAM input number 371 in all.

Where the skew rose
~~~~~~~~~~~~~~~~~~~

Sign-off's clock skew went from 96.1 ps (release 1.1) to 135.8 ps (release 1.2, and the same in 1.3). On the
script's reading at TT it went from 86.1 to 129.2 ps, at SS from 105.4 to 147.2 ps:

.. list-table:: Earliest and latest register at TT (ps)
   :header-rows: 1

   * - end
     - release 1.1 build
     - release 1.2 and 1.3 builds
   * - earliest
     - 250.6, ``state_write_data_a_76_reg`` (unit A's gated branch)
     - 239.6, ``u_reset_sync.stage_second_reg`` (synchronizer branch); the next, 252.2, on unit A's branch
   * - latest
     - 336.7, ``u_check_state.ram_write_data_241_reg`` (free branch)
     - 368.8, ``state_read_data_86_reg`` (free branch); unit A's latest 355.7 (305.6 in 1.1)

- Early end, -11 ps: since commit ab27dd8 both synchronizer flops stand at the ``rst_n`` pin on a branch of
  their own, built by the slice branch step, which aims its groups 18 ps before the register mean. At TT both
  stages arrive at 239.6 ps, 12.6 ps before any other register. Without the pair the skew would read 116.6
  ps.
- Late end, +32 ps on the free branch and +50 ps on unit A's: the same mechanism in both builds, longer in 1.2.
  ``state_read_data_86_reg`` hangs on ``clkbuf_leaf_112_clk_regs``, whose input reads 169.6 ps of transition
  at TT because ``clkbuf_4_12_0_clk_regs`` stands 68.5 um from its 15 leaf buffers: 77.4 ps pass from that
  buffer's input to the leaf's input and 56.4 ps across the leaf, against 27.5 and 31.3 ps on the same
  register's path in release 1.1. Unit A's ``old_state_239_reg`` hangs on ``clkbuf_leaf_144_check_a_clock``,
  243.7 ps at its input, behind ``clkbuf_5_28__f_check_a_clock`` 61.5 um away (101.8 ps from that buffer's
  input to the leaf's input). In release 1.1 the worst such
  net was ``clknet_4_15_0_clk_regs`` (135 ps at its leaf inputs). The far-group step of commit b493709 touches
  gated leaves only and the far-register step moves register pins only, so neither moves these buffers; the
  placement changed with the third reset level (commit 52c6243) and with the gathering of the synchronizer
  (commit ab27dd8), and the tree builder placed its upper levels anew. Which of the two placement changes
  moved the upper levels was not separated by a trial.

Not done: the figures describe the release build only; no change to the tree was tried in this release.
