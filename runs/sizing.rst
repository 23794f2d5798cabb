Sizing of ENTRIES
=================

The logic cell count (buffers, inverters and ties aside) was taken from the first full synthesis of the
complete RTL at each legal value of ENTRIES, with the flow's own synthesis script (``flow/synth.tcl``,
RVT, LVT and SLVT at the SS corner, ABC mapped for 889 ps). The counts come from ``flow/cell_report.py``.
ENTRIES 9 was not synthesized, since its count lies between those of 8 and 10.

======== =========== ======= ==============
ENTRIES  logic cells flops   logic area um2
======== =========== ======= ==============
6        49,500      9,196   7,258
7        54,631      9,740   7,976
8        60,667      10,326  8,825
10       76,446      11,398  10,978
======== =========== ======= ==============

ENTRIES 6 comes nearest 50,000 and is the value set in the package. The figures are from the RTL as it
stood at the first integration (check unit at depth 45), before any timing fixes.

At ENTRIES 6 the cases of the bench were regenerated from the model. The decoding margin drops with
fewer candidates: in the workload case, a frame at sigma 0.42 needs four iterations instead of three, and
the frame that satisfies row 0 only no longer converges within eight iterations.
