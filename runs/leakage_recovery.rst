Leakage recovery's first batch
==============================

The ECO stage swaps LVT cells with slack to spare to RVT in batches of 3,270 cells, the cells with the most
setup slack first, and undoes a batch when the worst setup slack at SS or the worst hold slack at FF falls.
In both full passes the first batch was undone as a whole without a known reason. The clean pass logged:

::

    flow: leakage recovery: batch 1: setup WNS -540.23 ps or hold WNS 7.12 ps fell, undoing the batch
    flow: leakage recovery: batch 1: 3270 tried down to 554.0 ps of slack, 3270 undone, 0 kept in all, LVT 91.3%,
      RVT 8.2%, SLVT 0.5%, slow setup WNS -540.3 ps, fast hold WNS 5.4 ps, 31 slew violations, 53 s
    flow: leakage recovery: batch 2: 3270 tried down to 463.3 ps of slack, 0 undone, 3270 kept in all, LVT 86.3%,
      RVT 13.2%, SLVT 0.5%, slow setup WNS 15.2 ps, fast hold WNS 5.4 ps, 31 slew violations, 70 s

Note that the worst slack still read -540 ps after the undo, with every cell back at its starting flavour.

Diagnosis
---------

The step was reproduced in a separate OpenROAD 26Q2 session at two threads, on the clean pass's routed
database and SPEF with the committed ECO scripts, and it read -540.23 ps again. At that point the worst
vertex of ``sta::worst_slack_vertex`` was ``u_converter.error_seen_reg/SI``, a scan input driven straight
from a flop. Its path reports 606.1 ps of slack for an arrival of 540.2 ps, so the -540 ps is that arrival
against a required time of zero. The total negative slack read -596,425 ps, while ``report_checks`` found
no path at SS below 15.2 ps. After ``sta::arrivals_invalid`` the same netlist read 15.16 ps and no negative
slack.

The figure depends on the order of the queries, not on the cells. Read straight after the swap, the worst
slack is 15.16 ps, and it stays right through the slack queries on every cell of the batch. A ``slack_max``
query on a single pin first (``_53566_/Y``) makes it read -660.96 ps, with -1,640,104 ps of total negative
slack. The recovery queries the slack of every swapped cell before it reads the worst slack, and OpenSTA's
running worst and total slack then count endpoints whose required times were not brought up to date as if
they were zero. The per-cell slacks are right: on the first batch they equal those of a full search to the
last digit, for setup and for hold. Hold at FF read 7.12 ps both ways. The undos of batches 5 and 8 in the
first full pass were probably the same fault, which was not checked.

The causes that had been suspected were ruled out:

* No cell of the batch has a pin on the clock network (``sta::is_clock``), and none of the 57,398
  candidates has one other than a register's clock input.
* The STA-1111 warnings come from the kit's newer FF RVT SIMPLE library (``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``,
  installed under the 211120 file name), which adds an unconditional non-unate arc to XOR2, XNOR2 and HAxp5
  that the SS view lacks. The warnings name only that arc, the conditional arcs are in both views, and the
  delays are in order. The batch held 107 XNOR2x2 and 10 XOR2x2 cells.

======================= ============ ============
XNOR2x2 (A rise to Y)   SS           FF
======================= ============ ============
RVT                     51.7 ps      24.1 ps
LVT                     38.6 ps      19.9 ps
======================= ============ ============

Fix
---

``flow/leakage_recovery.tcl`` invalidates the arrivals before it reads the worst slacks that decide on a
batch, so that the decision rests on a full search. The reads after it come before any pin query, which
gives the right figure, and the per-cell checks stay incremental. The full search costs about 20 s per batch
at two threads (11 s for the search and 8 s more for the next ranking). The call in ``flow/eco.tcl`` is
unchanged.

Results
-------

Both runs start from the same routed database (SS setup WNS 15.2 ps, FF hold WNS 5.4 ps, LVT 91.3%, RVT
8.2%, SLVT 0.5%, 31 slew violations). The first column is the clean pass's ECO stage at eight threads, the
second the separate session with the fixed recovery at two threads. Leakage is at TT from
``flow/leakage_report.tcl``, standard cells only (the macros add 1,160.1 uW, an estimate from their
typical-only views).

================================ ==================== ====================
                                 before the fix       after the fix
================================ ==================== ====================
batches, undone as a whole       7, one (batch 1)     6, none
cells swapped to RVT             19,597               19,601
Vt mix (LVT, RVT, SLVT)          61.4%, 38.1%, 0.5%   61.4%, 38.1%, 0.5%
SS setup WNS                     15.2 ps              15.1 ps
FF hold WNS                      5.4 ps               8.1 ps
slew violations                  31                   31
leakage, LVT                     66.9 uW              70.3 uW
leakage, RVT                     3.6 uW               3.2 uW
leakage, SLVT                    5.6 uW               5.6 uW
run time                         219 s at 8 threads   459 s at 2 threads
================================ ==================== ====================

::

    flow: leakage recovery: batch 1: 3270 tried down to 554.0 ps of slack, 0 undone, 3270 kept in all, LVT 86.3%,
      RVT 13.2%, SLVT 0.5%, slow setup WNS 15.2 ps, fast hold WNS 7.1 ps, 31 slew violations, 108 s
    flow: leakage recovery: 19601 cells swapped to RVT in 6 batches, LVT 61.4%, RVT 38.1%, SLVT 0.5%,
      slow setup WNS 15.1 ps, fast hold WNS 8.1 ps, 31 slew violations, 459 s
    flow: eco: after leakage recovery, slow setup WNS 15.1 ps TNS 0.0 ps, hold WNS 22.4 ps TNS 0.0 ps
    flow: eco: after leakage recovery, fast setup WNS 235.4 ps TNS 0.0 ps, hold WNS 8.1 ps TNS 0.0 ps

The same slacks came back after all delays were computed again. Before recovery the standard cells leak
104.3 uW. With the fix they leak 79.2 uW, 3.1 uW more than the 76.1 uW of the clean pass. The first batch
holds the cells with the most slack, mostly INVx1 (2,378 of the 3,270), which leak little, while the clean
pass skipped it and went a seventh batch deeper (down to 292.3 ps of slack) into larger cells. The recovery
counts cells toward the RVT share and does not rank them by the leakage that they save.

Not run
-------

The ECO stage itself was not run again, so the final database, the sign-off and the README still carry the
clean pass's recovery. The session ran the head of ``flow/eco.tcl`` and the recovery, without the repair and
rerouting that follow it. The OpenSTA fault was not reduced to a small case.
