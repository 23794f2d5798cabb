Slew and the scan enable
========================

The clean pass (commit f528b05) left 20 to 28 pins over the 0.32 ns Liberty slew limit in each mode and
corner (``signoff_clean.rst``)::

    fail slew/func/SS: 20 pins over; worst u_check_a_clock_gate.u_icg/SE 0.3684 ns (at most 0.32),
      u_check_b_clock_gate.u_icg/SE 0.3546 ns (at most 0.32)
    fail slew/func/FF: 28 pins over; worst u_check_a_clock_gate.u_icg/SE 0.3617 ns (at most 0.32), ...

Causes
------

The report of the sign-off's FF run names three groups:

* The test enables of the check units' clock gates, 0.35 to 0.37 ns. Both sat on one 65-load scan enable net
  whose BUFx10 driver stood at (172, 67) um, beside the flops that placement had buffered it for. The tree
  stage then moved the gates to the centres of their registers, (90, 74) and (136, 75) um, and left them on
  that net at the end of 40 to 80 um of wire. The scan enable is held by case analysis in both modes, so no
  timing repair ever saw it as a timed net.
* Gate inputs on one 68-load net (``_914xx_``, ``_617xx_``), 13 of them at SS (up to 0.323 ns) and 24 at FF
  (up to 0.344 ns), whose BUFx10 driver stood 17 to 24 um from its loads. Three of them were traced to that
  net, the others carry the same names.
* Scan enable pins of five flops on long branches of the old net, up to 11 ps over at SS.

Fix
---

* The scan enable is now timed in mode ``shift`` as an input with the 4 ns scan budget instead of being held
  at 1, so the settling of scan_en between the shift and capture cycles is checked at 100 MHz at every flop
  and clock gate. It stays held at 0 in mode ``func``.
* The tree stage rebuilds the scan enable network once the clock gates have moved
  (``flow/scan_enable_tree.tcl``). Below the input buffer at the south pin, each region (the two check units
  with their gates, the banks, the converter, the packer, and the control with the rest) gets a root at the
  centre of its loads, and its loads are split by location into groups of at most eight branches down to
  leaves of at most 48 loads. The repair after the tree buffers the trunk from the pin to the roots.
* A 30% slew margin at the repair after global routing, tried for the select net, made that repair end worse
  than it began (setup at SS from -45.5 to -59.4 ps, hold at FF from -7.2 to -33.9 ps), so the margin stayed
  at 15%.

On the placed netlist of f528b05, the rebuilt tree gave the two gates' test enables 101 and 103 ps of slew at
SS in the placement estimate, from 368 and 355 ps at sign-off, with no slew, capacitance or fanout violation
left after the repair of the tree stage.

Closing pass
------------

The rebuilt tree removed the clock gates from the report, but the closing pass left another group over the
limit, 16 pins at SS, 19 at TT and 40 at FF in the sign-off (``signoff.rst``)::

    fail slew/func/FF: 40 pins over; worst _56946_/A2 0.3548 ns (at most 0.32), _56943_/A2 0.3548 ns (at most 0.32)

They are A2 inputs of the AO gates that select unit B's coefficient for ``generate_inverse``. This paragraph
first said that the select reaches them through one BUFx3 with 15 loads; the reading of the final database
below shows one BUFx10 with 95 loads. Three different attempts have not removed this class of violation:

1. The planned scan enable tree, which fixed the clock gates' test enables but not the select nets.
2. A 30% slew margin at the repair after global routing, which ended worse than it began and was dropped.
3. repair_design with a 5% margin on the extracted wires at the ECO stage. It found four nets over and put
   three buffers into them (``RSZ-0075 makeBufferedNet failed for driver place16185/Y``), and the detailed route of the 140 nets
   that the incremental global route then released stopped on ``DRT-1231`` at ``u_check_a.deltas_5_reg/SE``,
   so the ECO stage repairs setup by flavour swaps instead and leaves these slews (``closing_pass.rst``).

The item stays in ``signoff/pending``. The cause lies in the select's fan-out over unit B's coefficient
registers, which the next backend pass can address before routing, for example by a repair that sizes the
select's drivers against the routed wire at global routing.

Cause of the select net's slew
------------------------------

Read on the closing pass's final database with its extracted wires (``report_net`` and the path through
``_56946_/A2`` at SS and FF): every pin over the limit hangs on one net, driven by ``place16186`` (BUFx10,
SLVT), the buffer that placement put behind ``u_check_b.generate_layer_reg``. It has 95 loads, 93 AO21 A2
pins spread over about 18 x 24 um west of unit B and two buffers, with 24.7 fF of wire.

.. list-table::
   :header-rows: 1

   * - corner
     - pin capacitance
     - wire delay to ``_56946_/A2``
     - slew at ``_56946_/A2``
   * - SS
     - 31.5 fF
     - 106.8 ps
     - 321.9 ps
   * - FF
     - 52.3 fF
     - 117.6 ps
     - 352.7 ps

FF is the worst corner because the FF library's input capacitances are larger. The same net, routed again
from the global routing stage's database and timed on the global route's estimate, read at most 242 ps, below
the 272 ps that the 15% margin of the repair aims at, so no repair in the flow saw it: its detailed route
threads 95 pins on the resistive low layers. Nets with more than 64 loads (22 after the tree in the trial
below) read up to 263 ps on the same estimate.

Clock pins over the TT clock slew limit
---------------------------------------

The two clock pins over 60 ps at TT were read in the same way. ``u_check_b.edge_column_2_reg``, placed at
(24, 86) um, 110 um west of unit B's tree, hung on a net four levels above the leaves, driven by
``wire17601`` (BUFx16f, a buffer of the tree's wire repair) at (131, 91) um, 112 um away; the second is
``u_packer.active_reg``, 93 um from its leaf buffer. The tree builder joined them where their clock's
tree stood, not near them.

Fix (commit 38c6b9c)
--------------------

* Signal nets keep at most 64 loads: ``set_max_fanout 64`` ahead of ``repair_design`` at the tree stage and at
  global routing, in the flow's sessions only (the sign-off constraints set no fanout limit). The scan
  enable tree's nets have at most 45 loads.
* The tree stage moves a register clock pin that stands more than 40 um from its driver to the leaf net of
  its own clock whose buffer is nearest, where that leaf is nearer.

Trial on the closing pass's scan database (tree stage only, four threads):

.. list-table::
   :header-rows: 1

   * - figure
     - closing pass
     - trial
   * - fanout violations repaired at the tree stage
     - none set
     - 22 (78 buffers in 38 nets in all, from 30 in 16)
   * - far clock pins moved
     - none
     - 2: 112.2 um to 31.5 um, and 93.0 um to 31.6 um
   * - their clock slew at SS, placement estimate
     - 119 ps (routed, extracted)
     - 28.6 and 32.7 ps; the worst clock pin 42.9 ps
   * - setup at SS after the tree's repair
     - +20.8 ps
     - +19.7 ps
   * - hold after the tree's repair (SS / FF)
     - +24.4 / +13.3 ps
     - +24.4 / +13.3 ps
   * - hold buffers
     - 3,882
     - 3,841
