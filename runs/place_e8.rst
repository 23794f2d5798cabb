First placement at ENTRIES 8
============================

The first run of the flow on the complete RTL, at ENTRIES 8 and a check-unit depth D of 45. It was made
before the check-state fix of ``yosys_part_select.rst``, so its netlist did not decode correctly; its
timing and area still told where the long paths were.

Results
-------

::

    flow: place: worst slack max -129.48, tns max -34645.40

=============================== ===================
figure                          value
=============================== ===================
logic cells after synthesis     60,667 (10,326 flops)
core and die                    219.618 x 146.340 um, 223.938 x 150.660 um
placed design area              19,555 um2, 61%
WNS, TNS (SS, func)             -129.5 ps, -34,645 ps, 723 endpoints
=============================== ===================

Worst paths
-----------

1. ``u_check_a/b.u_merge.keys`` to ``u_merge.posterior``: -129.5 ps on 176 endpoints, the merge's sort of
   2 x ENTRIES candidates and the select in one cycle, about 25 gate levels.
2. ``u_merge.ordered`` to ``u_merge.keys``: -73 ps, the sums and renormalization.
3. ``u_check_b.u_subtract.keys`` to ``u_deltas.vector``: -68 ps.
4. ``u_check_a.u_basis.pending`` to ``u_basis.progress``: -42 ps.

What followed
-------------

The cell count set ENTRIES to 6 (``sizing.rst``), which shrinks every sorter of the check unit: the merge
sorts 12 candidates in place of 16. The next run (``place_e6.rst``) was made at 6 before any further
pipelining.
