RTL registers without a partner
===============================

The ``rtl`` check compares the final netlist with the RTL register by register. In the full sign-off run
on the RTL of commit 82d60c1 it failed on three RTL registers that have no register in the netlist::

    fail registers: 46 of 10987 registers' next states differ from the RTL: u_check_a.u_merge.added_minimum_0,
      u_check_a.u_merge.added_minimum_1, u_check_a.u_merge.added_minimum_2, ... and 41 more
    note: 3 registers of the RTL have no partner: u_check_a.new_message[71], u_check_a.new_message[47],
      state_write_address_b[4]

Every other difference came through these three. Each one holds a value that the RTL also holds elsewhere,
so synthesis had dropped it.

Message valid bits
------------------

An entry of a message is 12 bits (valid, reliability, symbol), so bit 47 is the valid bit of entry 3 and bit
71 that of entry 5. The message generator gives each basis combination the valid bit and reliability of its
highest basis entry. At ENTRIES = 6, entries 2 and 3 (combinations 2 and 3) therefore carry the same valid bit
and reliability, and so do entries 4 and 5, which both take those of combination 7 in the cut group. The
output register held these 12 bits twice. Synthesis kept one copy, and bits 42 to 47 and 66 to 71 are missing
from the netlist in all four generators (old and new message of both check units). The netlists of the two
units are alike here. The check paired the reliability bits and unit B's valid bits with their kept copies but
not unit A's two valid bits. In the same run, the registers of unit A's merge that read those bits
(``sum_valid``, ``added_valid``, ``added_minimum``) are listed as unmatched, and unit B's are not. How the
check pairs registers was not examined further.

The generator now registers the symbol of each entry and the valid bit and reliability once per group
(``group_valid``, ``group_reliability``), and the message is assembled from them. The output format is
unchanged. This removes 12 register bits from each generator.

Check index of unit B
---------------------

Unit A serves checks 0 to 15 and unit B checks 16 to 31, so the top bit of ``issue_check`` is constant in
each unit. The unit carries it through ``edge_check`` to ``check_index``, which has a load enable (the start
of the basis) and no reset. Unit B's ``check_index[4]`` only ever loads 1 and is undefined before the first
check ends, so synthesis tied it to 1. Unit A's copy loads only 0, was tied to 0 the same way, and was not
flagged. The registers of the constant bit in the control and in ``edge_check`` have no enable and were not
flagged either, so the control can stay as it is.

The check unit now takes this bit of the check-state write address from its slot number, as it already
does for the read address of a layer's first check. ``edge_check`` and ``check_index`` keep the low four
bits only. A new assertion (``check_half``) checks that every issued check lies in the unit's half. It fails
on the first edge when the check unit's testbench is built with the top bit of every check inverted.

Results
-------

The rtl check was run with ``--only rtl`` on the synthesized netlist, before and after the change, with a
scratch configuration that points at that netlist. The full run's figure comes from its final netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - rtl check, final netlist of the full run
     - fail, 46 of 10,987 next states differ
     - not run
   * - rtl check, synthesized netlist
     - fail, 24 of 10,988 next states differ
     - pass, 10,919 of 10,920 proved, 0 differences in 64 random runs
   * - RTL register bits (Yosys, after proc and flatten)
     - 11,635
     - 11,565
   * - flops after synthesis
     - 10,323
     - 10,323
   * - standard cells after synthesis
     - 55,145 (7,687.3 um2)
     - 55,175 (7,678.4 um2)
   * - bench (12 runs)
     - pass
     - pass
   * - line and branch coverage
     - 97.37%, 98.42%
     - 97.38%, 98.42%

The coverage run also ran the message generator's testbench at ENTRIES 6, 8 and 10 and the check unit's
testbench, and all five runs passed. The flop count does not change because synthesis had already removed
the copies. The after run proves
every register but one. ``state_read_address_a[4]`` rests on the random runs::

    PASS  rtl          7 of 7 items passed, 460 s
            note: not a full proof: 1 of 33766 compare points rest on 20000 random cycles (state_read_address_a_4)

The before run on the synthesized netlist also failed on ``state_write_address_b[4]``, and on three bits of
``low_cost_q`` in input lane 1 of the converter. Synthesis names the converter's cost registers after the
candidate sums that they feed (``g_candidate[k].sum``) in every lane and in every netlist seen. The check
paired them in the full run and in the after run but not in this one. The same can recur on a later netlist.

Not run
-------

The mutants were not run after the change and still need a run. The rtl check has not been run on a final
netlist of the changed RTL, and neither have the gate-level simulation and the equivalence check.

Closing pass
------------

On the final netlist of the closing pass, the three registers of the first run had partners, but three other
bits failed in the same way that the check on the old synthesized netlist had shown::

    fail registers: 23 of 10919 registers' next states differ from the RTL: u_converter.g_lane[2].u_candidates.ordered_q_107, ...
    note: 3 registers of the RTL have no partner: u_converter.g_lane[2].u_candidates.low_cost_q[8],
      u_converter.g_lane[2].u_candidates.low_cost_q[29], u_converter.g_lane[2].u_candidates.low_cost_q[24]
    note: 3 registers of the final netlist have no partner: u_converter.g_lane[2].u_candidates.g_candidate[1].sum_3_reg, ...

Synthesis names the converter's cost registers after the candidate sums that they feed, and whether the
check pairs them differs from netlist to netlist. The names must be kept through synthesis for the check to
pass; that needs a new backend pass and stays open in ``signoff/pending``.

Names kept through synthesis
----------------------------

Cause, read in the synthesis script and its netlists: a candidate of the first row adds the best high
symbol's cost, which is the constant 0, to a low cost register, so ``g_candidate[k].sum`` is that register's
output; a candidate of the first column does the same with a high cost register. After ``synth``, the
script's ``opt_clean -purge`` chooses one name for each set of equal wires, and it kept the candidate sum's
name, which sorts before ``high_cost_q`` and ``low_cost_q`` (that it decides by name among wires without
attributes is read from Yosys's behaviour in the runs below, not from its source). ``rename -wire`` then named the flops ``g_candidate[k].sum_N_reg``. In the netlist of the
closing pass, no flop of any lane was named ``low_cost_q`` or ``high_cost_q`` (50 a lane were named after
sums), and the check's pairing of them by function failed for three bits of lane 2.

Fix (commit 38c6b9c, ``flow/synth.tcl``): an attribute on ``low_cost_q`` and ``high_cost_q`` in all four
instances, set before synthesis; a wire with an attribute wins the purge's choice over one without. A
selection that finds fewer than eight wires stops synthesis. Two other settings were tried on the same RTL
and dropped:

.. list-table::
   :header-rows: 1

   * - synthesis
     - flops
     - standard cells (area)
     - cost flops named after the RTL
   * - closing pass (purge first)
     - 10,323
     - 55,184 (15,616.8 um2 in Yosys's count)
     - 0 of 200
   * - rename before the purge
     - 10,323
     - 55,204 (15,637.7 um2)
     - 100 of 200; 3,755 other flops renamed after submodule ports
   * - ``keep`` on ``low_cost_q``
     - 10,363
     - 55,335 (15,660.4 um2)
     - 140 low cost flops, 40 of them kept although unread
   * - attribute ``register_name`` on both (taken)
     - 10,323
     - 55,184 (15,616.8 um2)
     - 200 of 200; no other flop renamed

The taken setting gives the same cells and area as before and renames only the 200 cost flops. The rtl
check on its synthesized netlist (scratch configuration, floorplanned database) passed::

    PASS  rtl          7 of 7 items passed, 524 s
            note: not a full proof: 1 of 33766 compare points rest on 20000 random cycles (state_read_address_a_4)
