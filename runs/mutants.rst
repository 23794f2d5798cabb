Mutants
=======

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in control logic, and the bars are
26 of 30 and 14 of 20 caught. The check passes at every commit where it was run. The runs below are the ones
that changed a test.

============================================== =========== =========== ==========
RTL and benches                                all         control     survivors
============================================== =========== =========== ==========
commit 1add558, first run                      86.7%       90.0%       6
commit 82d60c1 (D 49, new reset idle case)     90.0%       95.0%       4
82d60c1 with the check-unit extra bench        90.0%       95.0%       4
2026-12-21, tree on c5d3b36, late slot case    93.3%       95.0%       3
release run (3b73562), --release, own bench    90.0%       95.0%       4
commit fce040b (stream slices), own bench      93.3%       90.0%       4
abc1186 tree, third reset level, own bench     93.3%       90.0%       4
============================================== =========== =========== ==========

The last run used the working tree on top of commit c5d3b36. Its RTL is that of commit 0d24561, and its
benches are those of commit e5c9d3c with the late slot case of ``model/generate_list_cases.py`` added. The
sign-off reported::

    PASS  mutants      2 of 2 items passed, 441 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

The late slot case is an extra bench, so at a release the figure over all modules falls back to 90.0%. The
bench and coverage checks passed on the same tree (15 of 15 bench items, lines 97.4%, branches 98.4%).
Gate-level simulation was not run, and it does not run extra benches.

Run with the third reset level
------------------------------

The row of the abc1186 tree used the working tree on top of that commit, with the third register level of
the reset synchronizer in the RTL and the reset cases whose rst_n changes 0.9 of a period after an edge in
the bench. ``make mutants`` gave::

    PASS  mutants      2 of 2 items passed, 271 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

That is 28 of 30 and 18 of 20 caught. Mutant 99 of the control draw was proved equivalent and is not
counted. The survivors are 7, 14, 104 and 109, the four of commit fce040b below. ``make coverage`` on the
same tree gave lines 97.5% (994 of 1020) and branches 98.8% (322 of 326), and ``make bench`` passed 15 of
15 items.

Survivors with the stream slices
--------------------------------

With commit fce040b the design's own bench runs the late slot case in its convergence run, and its mixed run
repeats the reset cases with ``test_mode`` high. ``make mutants`` on the RTL and benches of that commit gave::

    PASS  mutants      2 of 2 items passed, 343 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

The draw numbers moved with the new modules. Survivor 17 of the release run, ``sorted_list.sv:82``, is now
caught by the design's own bench, at the same beat of ``late_slot`` as below. The mixed run's test-mode cases
catch a new mutant of the input slice's reset bypass (``stream_in_slice.sv:41``), which no other run reaches.
Four survive:

* 7, ``check_unit.sv:108``, and 104, ``check_unit.sv:260``, as survivors 6 and 104 below.
* 14, ``clock_gate.sv:14``, a clock gate's test enable stuck at 0, in the logic of the converter's gate, as
  survivor 13 below. The bench cannot catch it at the ports. With ``scan_en`` high the gate only stays closed
  where an open test enable would have held it open, and the functional enable runs the converter in every
  cycle where its state matters, so every output is the same. The bench keeps ``scan_en`` low, because the
  gate-level runs repeat it on the stitched netlist, where ``scan_en`` shifts every chain.
* 109, ``decode_control.sv:401``, bit 1 of ``input_tail`` stuck at 1. The tail then never runs out, and the
  converter's clock stays enabled through decode and unload. The converter takes no beat in that time, and by
  reasoning the extra edges only drain its lane pipeline, which is empty by then, so only power changes. No
  test shows this.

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

Better tests from the run at commit 82d60c1
-------------------------------------------

* ``sorted_list.sv:82``, bit 5 of one term of the list's select forced to 1. In the flattened netlist the
  term is the one that writes the second of an edge's four deltas into slot 11 of unit A's list, so that entry
  gets bit 5 of its delta set. The new case ``late_slot`` sends a configuration packet with every coefficient
  1 and two frames in which about a third of the symbols have bits 0 and 1 near zero and every other bit at
  full confidence. Every list entry below reliability 7 then lies in the span of 1 and 2, and the basis takes
  its third entry from a later slot: from slot 11 or later in 25 and 22 of the 256 unit-A lists of the two
  frames. The generator builds unit A's lists by insertion, as the unit does, and keeps a frame only if the
  model with this fault gives another output (32 and 49 payload symbols change). The case runs as an extra
  bench of the top-level testbench (``+test=late_slot``). A copy of the RTL with the mutant fails it, and the
  RTL passes::

      [cycle 7154] case late_slot, output frame 0, beat 1: expected tdata 68740d10eb8dc07e tlast 0,
      got tdata 68740d24eb8dc07e tlast 0 (differing bits 0000003400000000)

  The sign-off run stops the mutant at the same beat. ``make_vectors.py --late-slot`` writes check-unit
  vectors of the same kind, which ``tests/unit/check_unit/run.sh`` runs at ENTRIES 6, 8 and 10. The set at
  ENTRIES 6 fails on the mutated copy at the third check-state write of unit A.
* The check-unit bench gained two assertions. ``pipeline_valid`` checks that every stage of a unit's edge
  pipeline is valid exactly when an edge was issued that many cycles before, which ``check_unit.sv:108``
  breaks. ``check_fields_held`` checks that the layer and index of the check being built change only in the
  cycle after its basis start, because they address its check-state write and select the coefficients of its
  new messages, which ``check_unit.sv:260`` breaks. The bench also fills the fields of idle issue cycles at
  random, so a unit that used them would write a wrong state. On copies of the RTL with these mutants the
  bench fails at once::

      cycle 4 unit 0: edge pipeline valid 0000000000000000010, issues 00000000000000000000000000000000
      cycle 405 unit 1: check of layer 0 index 15 became layer 1 index 15 without a basis start

  The RTL passes both, and all twelve runs of ``tests/unit/check_unit/run.sh``.

Note that an extra bench whose top instantiates a unit instead of the decoder can catch no mutant. The
sign-off mutates a flattened copy of ``ldpc_decoder`` and compiles such a bench against the unmutated unit
sources. In the run of 2026-12-21 the check-unit extra bench passes with mutants 3, 17, 18 and 101, which
change logic of both units and which the top-level runs catch. It still counts for coverage, and the two
assertions above run in it.

Survivors at the run of 2026-12-21
----------------------------------

The release run (``release.rst``) counted the design's own bench alone and listed four survivors: the three
below and survivor 17, ``sorted_list.sv:82``, bit 5 of ``list_next[position] | deltas[index]`` stuck at 1,
which the late slot case, an extra bench, caught (``test=late_slot``) in the run without ``--release`` on the
same build.

* ``check_unit.sv:108``, ``u_check_a.edge_valid[1]`` stuck at 1. Stage 1 then carries a bubble as an edge
  whenever unit A is idle. Before a decode's first edge, the first check restarts or rewrites everything that a
  bubble touches. After a layer's last edge the control holds column 0, so the first bubble acts as the first
  edge of a next check would: its edge FIFO entry is never read, its list insertion and syndrome term come after
  the basis start has taken the list and syndrome, and its hard decision for column 0 lands after the last
  check's message has read that column and after its state write. The next layer's first check rewrites all of
  it, so no output changes on any input that the schedule can produce. The unit's output does depend on the idle
  column under this mutant: with the bench's random idle fields and its two checks of the pipeline set aside,
  the edge writes of unit A's last check in the first layer already differ. The assertion ``pipeline_valid``
  catches it, but only on a copy of the unit, where the sign-off does not apply mutants.
* ``clock_gate.sv:14``, a clock gate's test enable stuck at 0. The sign-off names the converter's gate, one
  of the two on ``input_clock_enable`` (``u_check_a_clock_gate.test_enable`` names the net ``scan_en``).
  That clock stops only in decode and unload, 15 cycles after the load, when ``s_axis_tready`` is low. By
  then the converter is idle: every register with a reset holds its reset value, and the others feed only
  logic that ``beat_valid`` or the load pipeline qualifies. The configuration table on the other gate loads
  nothing without a packet beat. Extra edges in that state change no output. A copy of the top-level bench
  with ``scan_en`` tied high passes all twelve runs and ``late_slot``, on the RTL and on a copy with this
  mutant. The gate's test pin is checked by ``reset_clock_tb`` in ``tests/unit/stream``, which fails on a
  copy of ``clock_gate.sv`` with the test enable stuck at 0 (97 gated edges, expected 109). The scan shift
  simulation of the netlist, which needs every gate's test enable to shift the chains, was not run here.
* ``check_unit.sv:260``, the load enable of ``u_check_b.check_layer`` inverted. The register then follows
  the layer of the edge at stage 10, which equals the check's own layer until the next layer's first edge
  reaches that stage, and that happens after the layer's last check-state write, because the control keeps
  the layer on its idle issue cycles. The mutant changes no output under the fixed schedule. The assertion
  ``check_fields_held`` and the random idle fields of the check-unit bench catch it on a copy of the unit.
