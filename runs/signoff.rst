Sign-off of the closing pass
============================

The sign-off command (signoff 1.6d) with every check, both modes and the SS, TT and FF corners, on the build
of ``closing_pass.rst``. Power, IR drop and every SRAM timing figure rest on the macros' typical-only views
and are estimates.

First run
---------

``make signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` at commit b234ce6 rebuilt no stage and
ran the command beside the own checks, in 44 minutes (03:42 to 04:26)::

    SIGNOFF FAIL ldpc_decoder (not signed off): 23 passed; failed: lock, rtl, clocks, sdc; open: electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

* ``lock`` compared the project with a stale copy of the locked limits beside the clone, which lacked the
  die area goal. The copy was brought up to date; the project's file was unchanged.
* ``sdc``: ``input_delay/shift: rst_n: no [[timing.port]] gives input_ns (the SDC has [1, 4] ns against the
  mean clock arrival at SS)``. The configuration now gives rst_n in mode shift the budget of 1 to 4 ns.
* ``clocks``: ``slew/func/TT: 116.31 ps (at most 60), u_check_b.edge_column_2_reg/CLK; 2 of 10323 pins
  over``, and the same in shift. The port-register skew passed (40.6 ps at SS against 44.45 ps).
* ``rtl``: ``23 of 10919 registers' next states differ``, all through three bits of
  ``u_converter.g_lane[2].u_candidates.low_cost_q`` that synthesis merged with candidate sum registers.
  The check passed on the synthesized netlist of the same RTL (``rtl_registers.rst``), so the pairing depends
  on the names that synthesis keeps there.
* ``electrical`` was open as listed: 16 pins over the slew limit at SS, 19 at TT and 40 at FF, worst 0.3548 ns
  at FF on ``_56946_/A2``, behind unit B's coefficient select net.

Everything else passed: slack (36 of 36; setup +6.7 ps at SS, hold +7.0 ps at FF, shift setup +5.18 ns), ir
(1.15% VDD, 1.22% VSS), drc, lvs, routing, placement, grid, macros, power (115.2 mW), gatesim, equiv,
crossings, constrained, exceptions, corners, parasitics, bench (7,327 cycles a codeword), coverage (97.4%
lines, 98.4% branches) and mutants (93.3% of all modules, 95.0% of control; 90.0% of all by the design's own
bench alone). The own checks passed: the four-state reset simulation and its failing run without a reset,
the scan shift through all eight chains of the final netlist and the detected cut, the targets, the clock
and leakage reports, the views check and its two broken copies.

Second run
----------

``make signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` at commit a2f1ac0 (rst_n's shift budget
in the configuration, the pending list with the open items of the first run) rebuilt no stage and ran in 47
minutes (04:33 to 05:20). It wrote ``runs/signoff.csv``::

    SIGNOFF OPEN ldpc_decoder (not signed off): 25 passed; open: rtl, clocks, electrical; not applicable:
      frozen, antenna, rebuilt, levels, faults, record

lock and sdc now pass (sdc 20 of 20). The open items are those of ``signoff/pending`` with the figures of the
first run, and every own check passed again. The design is not signed off.
