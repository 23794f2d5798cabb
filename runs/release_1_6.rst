Release 1.6 run
===============

Release 1.6 adds revision A1 of the block, a change of function made in metal alone on the base layers of
release 1.5 (revision A0), as planned in the architecture section "Revision A1: a metal-only change of function
(release 1.6)" and reviewed in rows SE-1 to SE-5 of the design review. A packet with limit field 0 is accepted
with limit 8, and bit 12 of the status word reports such a limit. ``ldpc_decoder`` (A0) keeps its RTL, tests,
constraints, flow and configuration; ``ldpc_decoder_a1`` is signed off from the A0 final database by the ECO
chain of ``flow/a1_eco.mk``.

The ECO chain
-------------

Each stage writes its own file under ``build/a1`` and reruns when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it does
   * - ``a0-start-check``
     - Holds the rebuilt A0 final DEF to its recorded SHA-256 and the A0 GDS to the recorded digest of each
       layer's merged shapes (``eco/a0_start.tsv``, from the release 1.5 build). The GDS header carries its
       date, so the file digest is not compared.
   * - ``1_synth.v``
     - Synthesis of the patched RTL (``eco/a1_rtl.patch`` on a copy of ``rtl/``) with the A0 script. This
       netlist is ``files.synth`` of the A1 sign-off.
   * - ``eco/patch.json``
     - Simulates the A0 final netlist and the A1 netlist on 8,192 random patterns with registers, ports and
       macro outputs as shared sources, compares every next state, output, macro input and gate enable, and
       mends each differing one on the A0 netlist: the pin or net whose new function mends the most, built from
       a constant, an A0 net of equal signature or A1 logic cut at nets of equal signature, with the fewest
       gates and added levels. New registers take their next state from A1 logic cut the same way.
   * - ``eco/patch_mapped.json``
     - Maps the patch's A1 gates onto the spare kinds with a Liberty file of those kinds alone.
   * - ``7_1_patch.odb``
     - Assigns each patch cell to a free spare of its kind by wire (moves and swaps while the wire shrinks),
       taps each cut net on an equal A0 net wired on M1 to M5 alone, weighing a register or small driver,
       drives patch nets longer than 30 um through a spare buffer, rewires the edited pins, ties the inputs of
       gates left without loads and leaves their outputs open. It refuses a kind that the spare table lacks or
       a spare beyond 40 um, naming the cone.
   * - ``7_2_route.def``
     - Routes the changed nets alone on M2 to M5 in a scratch copy read from the DEF, in which every other net
       near them is a special net with its A0 shapes as special wires; a held net in a violation that the
       router cannot clear is routed again with them where its A0 wiring lies on M1 to M5. The changed nets'
       routing is spliced into the patched DEF, so every other net keeps its A0 text.
   * - ``6_final.*``
     - Database, DEF, netlist and parasitics of A1, with the spare gates, delay cells and ties held
       dont_touch as in A0, and the GDS.

The window stage above (``7_2_route.def``) is described as it stands in the release commit 03bf4b2. Commits
c151d49 and later change it after the release run; see `After the release run`_.

Stopped run, commit b8fb46d
---------------------------

A first ``make signoff`` of commit b8fb46d started at 16:58 in a fresh clone and was stopped at 17:11 in the A0
clock tree stage, to take commit 03bf4b2, which drives patch nets through spare buffers from 30 um instead of
20 um and pins the ECO stages to six threads. On the working build, 20 um had left setup at SS 16.5 ps short on
the path from ``m_axis_tready`` into the bit 12 register, through two spare buffers; 30 um passed. The stopped run
gave no verdict.

Release run, commit 03bf4b2
---------------------------

``make signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 03bf4b2 beside
the working checkout, with the lock copied, an empty build folder and an empty ``signoff/pending``, from 17:12.
``make signoff`` signs off A0 first, then runs the ECO chain and signs off A1. ``.ci/run`` passed in a fresh
clone of the same commit with an empty HOME in 8 min 13 s, beside the run's synthesis and floorplan.

A0, as it came out of ``make signoff``::

    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of A0 passed, and every broken copy was rejected. The figures are those of release 1.5: setup
+10.0 ps at SS, hold +8.3 ps at FF, utilization 55.62%, power 116.79 mW at TT (estimate), IR drop 1.26%.
The rebuilt final DEF has the recorded digest (``b0ad77e1...8387744``) and its GDS the recorded shapes on all
43 layers (``make a0-start-check``: "gds: PASS, 1 files and 43 layers match eco/a0_start.tsv").

``signoff run signoff/ldpc_decoder.toml --release`` on that build::

    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A0 is signed off in release 1.6 as in release 1.5.

The patch
---------

The patch stage found five differing next states and two new registers, and mended them with four edits (log
lines of the release run, shortened)::

    eco_patch: 11795 targets compared, 5 differ, 2 new registers
    eco_patch: edit _90443_/A1 <- {"const": 0} fixes reg:u_converter.error_seen_reg
               reg:u_converter.user_error_pipe_0_reg (cost 0, 133 of 8192 patterns decide)
    eco_patch: edit _90410_/A1 <- {"a1": "_45870_"} fixes reg:u_config.staging_limit_3_reg (cost 2)
    eco_patch: edit u_output_slice.slot_data_76_reg/D <- {"a1": "_39970_", "invert": true} (cost 2)
    eco_patch: edit m_axis_tdata[12]_reg/D <- {"a1": "_12804_"} (cost 4)
    eco_patch: patch: 14 A1 gates, 23 cut nets, 2 new registers
    eco_map: mapped: 23 spare gates (ao 1, aoi 3, inv 6, nand 4, nor 5, oai 4)

The limit term is cut by tying one input of the gate that joins it into the packet error (``_90443_/A1`` to a
spare tie), which mends the error register and the user error register at once. ``commit`` and
``packet_rejected`` did not differ: the limit term counts only at beat 0, and both read the error of beat 5
through ``error_seen``. The staging limit's bit 3 takes a cone of two A1 gates at its mux input. Bit 12 of the
output beat needs two edits, because the output slice's register and its skid slot each have their own copy of
the beat select in A0. The two flags are spare flops ``spare_1_flop`` and ``spare_49_flop``, which stay in
their chains on the ungated clock.

Spares used (33), by kind: 8 BUFx4 (``spare_1``, ``40``, ``47``, ``48``, ``56``, ``91``, ``92``, ``94``), 6
INVx1, 5 NOR2, 4 NAND2, 4 OAI21, 3 AOI21, 1 AO22 and 2 flops; every other spare stays tied. Four A0 gates
lost their loads and stand with their inputs tied (``_83706_``, ``_83707_``, ``_83708_``, ``_83816_``). No
tap had A0 wiring on M6 or above. After use, the spare report finds every placed cell still with at least 10
gates, 2 delay cells and a flop within 20 um, and every region above its minimum.

Changed nets and masks: 73 nets were routed, the 29 nets of the patch and 44 A0 nets that gained or lost a
pin (taps, edited pins, the ties of used clusters, dead gates' inputs). The mask report against A0::

    masks: PASS, 43 common layers compared, 9 changed (M1, M2, V1, V2, M3, V3, M4, V4, M5), 0 faults

A1, as it came out of ``make signoff``::

    SIGNOFF FAIL ldpc_decoder_a1 (not signed off): 26 passed; failed: routing, drc, lvs;
                 not applicable: antenna, rebuilt, levels, faults, record
    FAIL  lvs      shorts: 3 shorts: _03048_ to _28403_ to _31580_ to eco_a1_eco_01_buffered,
                   net17022 to scan_link_spare_49_flop, net15552 to u_check_state.ram_read_data_60
    FAIL  routing  rules/Corner_Spacing/M2: 13, M3: 27; Lef58EolKeepOut/M4: 3; Lef58SpacingEndOfLine/M4: 1;
                   Short/M3: 1, Short/M4: 5
    FAIL  drc      rule/M2.S.6: 3, rule/M3.S.6: 14, rule/M4.S.2: 2 ("stock blocks have none")

``signoff run signoff/ldpc_decoder_a1.toml --release`` on that build::

    SIGNOFF FAIL ldpc_decoder_a1 (not signed off): 27 passed; failed: routing, drc, lvs;
                 not applicable: antenna, rebuilt, levels, faults

The record passed 16 of 16 figures against the rows that the run wrote to ``runs/signoff.csv``.

Frozen passed with cells added, removed, resized and moved 0 and 77 nets rerouted, and so did equiv, rtl,
bench, gatesim, coverage, mutants, crossings, structure, grid, power, ir, clocks and electrical. Every own
check of A1 passed: the A0 start check and its moved Active shape, the mask report and its moved M6 shape, both
refused patches, the spare report after use and its two broken copies, the shift through all eight chains,
the four-state reset, the leakage report and the views check.

Two causes, read from the violation lists:

- The routing stage held as special wiring only the nets whose pins lay within 5 um of a changed net, and left
  the rest without wires in its scratch copy. ``eco_a1_eco_01_buffered`` (124 um) and
  ``scan_link_spare_49_flop`` took detours across held nets that the router could not see: the five shorts.
- Every other violation lies between a changed net and a held net at corner-to-corner or end-of-line
  spacing, rules that the router does not hold a new wire to against special wiring.

.. list-table:: Timing, power and leakage, A0 against A1 (release run; SRAM figures are estimates)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A0
     - A1
   * - setup, worst of both modes, SS
     - +10.0 ps
     - +10.0 ps
   * - hold, worst of both modes, FF
     - +8.3 ps
     - +8.2 ps
   * - power on the workload, TT
     - 116.792 mW
     - 116.795 mW
   * - clock network power, TT
     - 12.797 mW
     - 12.797 mW
   * - cell leakage at TT (leakage report)
     - 157.6 uW
     - 157.6 uW
   * - signal wire length, vias
     - 514,832 um, 731,275
     - 515,941 um, 732,531

Trials on the working build
---------------------------

Each trial ran the chain on the working build, whose A0 layout has the recorded digest, and then
``signoff run --only`` on the items named. None is a release run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chain
     - Result
   * - first chain, no buffers
     - frozen, equiv, structure, crossings, grid, corners, power pass; setup -269.6 ps at SS into
       ``u_config.staging_limit_3_reg`` (a spare NOR2xp33 driving 15.8 fF, 289 ps), 4 endpoints; 5 pins over
       the slew limit (``spare_48_oai21/B`` 579 ps at SS)
   * - moves and swaps, buffers from 20 um, route retried on violations
     - electrical passes; setup -74.5 ps into the converter's candidate registers, 18 endpoints, because the
       tap on ``beat_data_91_reg/QN`` (its only equal net on M1 to M5) added a long stub to a register output
   * - taps weighed by their driver
     - setup -16.5 ps from ``m_axis_tready`` into ``m_axis_tdata[12]_reg``, 1 endpoint
   * - buffers on a spare near the driver for each weak tap
     - refused by the routing stage: a held net with M6 wiring in the last violation
   * - buffers from 30 um (the release commit)
     - slack 36 of 36, electrical, frozen pass; lvs 3 shorts and routing 48 violations, because held nets
       far from the changed nets had lost their wires in the scratch copy
   * - every held net kept as special wiring (c151d49)
     - lvs, frozen, slack and the mask report pass; routing 42 corner-spacing and end-of-line violations on M2
       to M4, each between a changed and a held net, which the router does not hold against special wiring
   * - changed nets at twice the spacing in a rule of their own
     - stopped: the scratch route began with 4,540 violations and was not converging after ten minutes; not
       committed

After the release run
---------------------

Commit c151d49 holds every other net as special wiring in the scratch copy, since the shorts of the working
build came from held nets that had lost their wires there. On the working build the A1 chain then routes with
no violation in the scratch copy, and lvs, frozen, slack (36 of 36) and the mask report pass. Sign-off's
routing and drc items still fail on it::

    FAIL  routing  rules/Corner_Spacing/M2: 13, rules/Corner_Spacing/M3: 25, rules/Lef58EolKeepOut/M4: 3,
                   rules/Lef58SpacingEndOfLine/M4: 1
    FAIL  drc      rule/M2.S.6: 3, rule/M3.S.6: 14, rule/M4.S.2: 2 ("stock blocks have none")

Each routing violation lies between a changed net and a held net, at spacings that the router does not hold a
new wire to against special wiring.

A rebuild of commit e6d28b6 in the working checkout, with an empty build folder (A0 flow at 8 threads, then
``make a1-final``), passed the A0 start check (final DEF digest and 43 GDS layers as recorded) and ran the A1
chain. ``signoff run signoff/ldpc_decoder_a1.toml --only routing,drc`` on it, with the pending rows as they now
stand, gave the same items and counts::

    OPEN  drc      3 of 6 items passed: rule/M2.S.6: 3, rule/M3.S.6: 14, rule/M4.S.2: 2 (69 of 345 windows)
    OPEN  routing  5 of 9 items passed: rules/Corner_Spacing/M2: 13, rules/Corner_Spacing/M3: 25,
                   rules/Lef58EolKeepOut/M4: 3, rules/Lef58SpacingEndOfLine/M4: 1
    SIGNOFF PARTIAL ldpc_decoder_a1 (not signed off): 0 passed; open: routing, drc

These seven items stand in ``signoff/pending`` for ``ldpc_decoder_a1``, a row each keyed by its item, with its
count and cause. Any other item of routing or drc, a short or an open among them, fails sign-off. The
next step is a repair of the last violations on the spliced database: the router's own check there, and the
held nets in its markers routed again with the changed ones where their A0 wiring lies on M1 to M5. A1 is
not signed off, and no clean run of c151d49 was made.

Not run: the drc item on A1's GDS with other seeds (the item fails on the release draw), and a clean run of
the commits after 03bf4b2.
