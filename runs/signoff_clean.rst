Sign-off of the clean-checkout pass
===================================

The sign-off command (signoff 1.6d) with every check, both modes and the SS, TT and FF corners, on the build
of ``clean_pass.rst`` (commit f528b05 from a clean checkout). Power, IR drop and every SRAM timing figure
rest on the macros' typical-only views and are estimates.

First run
---------

``make signoff`` ran it with ``--record`` and the pending list of the first full pass. It took 48 minutes
beside the own checks and ended in SIGNOFF FAIL:

::

    SIGNOFF FAIL ldpc_decoder (not signed off): 24 passed; failed: rtl, clocks; open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both failures are items that now pass under pending rows of the first pass (port skew 34.3 ps against
44.45 ps, and the RTL comparison of the outputs), which the command asks to remove, and, in rtl, a new
figure. The main figures are in ``signoff.csv``:

::

    setup_slack_ns=0.015153 hold_slack_ns=0.00543 power_mw=114.979 ir_drop_pct=3.343 clock_skew_ns=0.0716
    port_skew_ns=0.0343 clock_slew_ps=50.56 utilisation_pct=56.13 wire_length_um=458407 vias=709982
    lines_percent=97.4 branches_percent=98.4 mutants_percent=90 control_mutants_percent=95

Passed: lock, design, bench, coverage, mutants, gatesim (24 of 24), size, equiv, structure, crossings,
placement, macros, grid, routing, drc, lvs, power, corners, parasitics, slack (setup +15.2 ps at SS, hold
+5.4 ps at FF), constrained, exceptions, sdc and goals. Antenna is not applicable on ASAP7.

Open
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - check
     - figure
     - cause and next step
   * - ir
     - VDD 3.343% (23.4 mV), VSS 3.121% (21.8 mV), against 2% (10.86% and 13.10% in the first pass)
     - The top mesh now spreads each bump's current (average drop 0.52% on VDD). What is left is local, at a
       row end beside the macro row with two clock leaf buffers, and along the south edge, whose nearest VSS
       bumps are 37 um away (``clean_pass.rst``). More M5 straps there, and VSS feed points nearer the south
       edge, are the next step.
   * - electrical
     - 20 to 28 pins over the 320 ps slew limit, worst 368 ps at SS on the scan enable pin of check unit A's
       clock gate, the same pins in both modes
     - The scan enable reaches the check units' clock gates, which the tree stage moves to the centre of
       their registers, on long wires. A few flop scan enables and one group of gates are within 11 ps over.
       None of the 31 pins over the limit is a bank read-data flop, which the first pass's recovery had made
       RVT.
   * - rtl
     - 46 of 10,987 register next states differ, all through three RTL registers without a partner
       (``u_check_a.new_message[71]``, ``u_check_a.new_message[47]``, ``state_write_address_b[4]``)
     - Synthesis merged each with an equal register. Outputs, clocks, resets and macro inputs now match, since
       the state machines keep their encoding. A scratch run (``--only rtl``, not committed) with the three
       registers under ``[[retimed]]`` stopped with an error, because nothing behind them changed in the
       random cycles. So the registers must keep their names through synthesis.

Every open item stands in ``signoff/pending`` with its figure.

Second run
----------

``signoff run signoff/ldpc_decoder.toml -j 6`` on the same build, with the pending list of this pass (the
port-skew and RTL-output rows of the first pass removed, the other rows given this pass's figures). It took
38 minutes and found the same figures:

::

    PASS  clocks       10 of 10 items passed, 1135 s
    OPEN  ir           0 of 2 items passed, 1358 s
    OPEN  rtl          5 of 6 items passed, 1831 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN ldpc_decoder (not signed off): 26 passed; open: rtl, ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
