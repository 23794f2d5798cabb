Mutants
=======

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in control logic, and the bars are
26 of 30 and 14 of 20 caught. The check passes at every commit where it was run. The runs below are the ones
that changed a test.

=========================================== =========== =========== ==========
RTL and benches                             all         control     survivors
=========================================== =========== =========== ==========
commit 1add558, first run                   86.7%       90.0%       6
commit 82d60c1 (D 49, new reset idle case)  90.0%       95.0%       4
82d60c1 with the check-unit extra bench     90.0%       95.0%       4
=========================================== =========== =========== ==========

Better tests from the first run
-------------------------------

* ``llr_converter.sv:90``, ``beat_valid`` set instead of cleared by the reset: a phantom beat entered the
  parser as the reset ended, and it carried the port lines of the beat that the bench offered in that same
  cycle, so it restarted the frame harmlessly. The reset marker now has an idle time after the reset, during
  which the lines carry a one-beat packet with TVALID low, and reset_idle uses it. A copy of the RTL with this
  change fails reset_idle with the rejected-packet flag set in the next status word; the mutant is caught
  from commit 82d60c1 on.
* ``vector_subtract.sv:77`` (saturation at 23 instead of 31) and ``syndrome_check.sv:105`` (port B's enable
  inverted): no longer drawn after the pipelining of commit 82d60c1. A search with the model over noisy frames
  at sigma 0.40 to 0.47 and over saturated frames with 10 to 100 symbol errors found no subtraction result
  between 24 and 31, so the first of these is not reached by any frame the model was given.

Survivors at commit 82d60c1
---------------------------

* ``check_unit.sv:108``, ``u_check_a.edge_valid[1]`` stuck at 1. Stage 1 then carries a bubble as an edge
  whenever unit A is idle. Every later use of an edge in the unit is qualified by the first and last flags of
  its check or by the control's write window, so no output changes on any input that the schedule can
  produce. Not caught by the top-level bench nor by the check-unit bench.
* ``clock_gate.sv:14``, the test enable of unit A's clock gate stuck at 0. It shows only with ``scan_en``
  high, which every RTL bench holds low because scan is inserted after synthesis. The scan shift simulation
  on the netlist is the test for it; it is not built yet.
* ``sorted_list.sv:82``, bit 5 of one term of the list's select forced to 1. It changes one list slot, and a
  list slot late in the list enters the basis only when the entries before it span fewer than six
  dimensions, and a message uses only the first three basis entries that do not belong to its edge. No frame
  of the bench, no random state of the check-unit bench at low LLR magnitudes, and no case of the
  message-cut bench reached it.
* ``check_unit.sv:260``, the load enable of ``u_check_b.check_layer`` inverted. The register then follows
  the layer of the edge at stage 10, which equals the check's own layer until the next layer's first edge
  reaches that stage, and that happens after the layer's last check-state write. The mutant changes no
  output under the fixed schedule.

The check-unit extra bench (two random state sets at ENTRIES 6 with LLR magnitudes 1 and 2, six layers)
was added for the last two and did not catch them. It stays in, since it checks every edge write and every
check-state word of both units against the model.
