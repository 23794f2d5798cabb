Sign-off of the first full pass
===============================

``signoff run signoff/ldpc_decoder.toml --record`` (signoff 1.6d, eleven cores) on the build of commit
9b623dc (``full_pass.rst``), with every check, both modes and the SS, TT and FF corners. It took 23 minutes
and ended in SIGNOFF FAIL with 23 checks passed and five failed. Its main figures are in ``signoff.csv``.
Power, IR drop and every SRAM timing figure rest on the macros' typical-only views and are estimates.

::

    figures: bench_codeword_cycles=7327 synth_cells=55214 die_area_um2=33319 core_area_um2=31728 cell_area_um2=9529
      wire_length_um=4.5286e+05 power_mw=114.86 period_ns=0.889 setup_slack_ns=0.004086 hold_slack_ns=0.006829
      timed_endpoints=42945 exceptions=8 excepted_endpoints=2442 max_delays_ns=4.5
    SIGNOFF FAIL ldpc_decoder (not signed off): 23 passed; failed: rtl, ir, clocks, electrical, sdc

Passed: lock, design, bench, coverage, mutants, gatesim (the bench on the synthesized and the final
netlist, 24 of 24), size, equiv, structure, crossings, placement, macros, grid, routing, drc, lvs, power,
corners, parasitics, slack (setup and hold in both modes at every corner, worst setup +4.1 ps and hold
+6.8 ps), constrained, exceptions and goals. Antenna is not applicable on ASAP7.

Failed
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - check
     - figure
     - cause and next step
   * - ir
     - VDD 10.86% (76 mV), VSS 13.10% (91.7 mV), against 2%
     - The median drop is already 2.7% on VDD and 3.4% on VSS at 115 mW, so the whole grid is too weak, not
       only at the FIFO macros where the worst points lie. Each bump lands on one 1.6 um M9 strap of its rail,
       which carries the bump's 9 to 13 mA. The next pass needs wider M8 and M9 straps at a finer pitch and
       more VSS bumps over the die (8 against 12 for VDD in the present plan).
   * - electrical
     - 22 to 34 pins over the 320 ps slew limit, worst 346 ps at SS and 356 ps at FF, the same pins in both
       modes
     - Two groups. Three bank read-data flops drive their loads too slowly since the leakage recovery made
       them RVT, which it did without a slew check. The rest are loads of a 97-load net driven by one BUFx10
       (place16528), over the limit before the recovery. A trial in a scratch session, swapping the three
       flops back to LVT and the buffer to SLVT, took the violators from 39 to 26; the big net needs a split
       and a reroute. The recovery must check slew.
   * - clocks
     - port skew 44.60 ps against 44.45 ps at SS, five of 288 port registers
     - The configuration staging registers are clocked up to 45 ps after the mean arrival of 353.5 ps.
   * - rtl
     - s_axis_tready and 397 of 10,988 register next states differ, 13 registers without a partner
     - Synthesis recoded the ``u_control.phase`` state machine (Yosys ``fsm``, auto encoding) and merged four
       registers, so the register correspondence between RTL and netlist breaks at the phase register and
       everything that reads it. equiv (final against synthesized) and gatesim pass. Synthesis without FSM
       recoding is the fix.
   * - sdc
     - scan_in and scan_out in mode func had no ``[[timing.port]]`` entry for budgets, driver and load
     - The locked limits give the scan ports in mode shift only. The configuration now gives them the
       stream budgets in mode func, which the constraints already use.

Every failed item stands in ``signoff/pending`` with its figure, except sdc, whose configuration was
corrected after this run.

Second run
----------

``make signoff`` on the same build at commit 7a617e2, with the pending list and the corrected
configuration: the own checks (scan shift of the final netlist, four-state reset simulation and its
no-reset run, targets with their bad report, clock and leakage reports) passed, and the sign-off command
took 22 minutes and found the same figures:

::

    PASS  sdc          20 of 20 items passed, 1004 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN ldpc_decoder (not signed off): 25 passed; open: rtl, ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
