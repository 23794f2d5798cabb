=========================
ldpc_decoder integration
=========================

``ldpc_decoder`` is a hard macro with one clock, one asynchronous reset, two AXI4-Stream ports and eight scan
chains. The controller places four instances, each with its own LLR generator on the west side and its own
receiver on the east side. This note gives what you need to place, connect, power and time an instance in the
parent level. The function and the port behaviour are specified in *ldpc_decoder specification* and
*ldpc_decoder interface*. Every figure that depends on the layout is collected in `Figures of the current
build`_, which names the build it comes from.


Views
=====

``make views`` writes the hand-off views into the build folder (``build/flow`` unless ``BUILD`` says
otherwise), and ``make views-check`` checks them.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Content
   * - GDS
     - ``6_final.gds``
     - the routed layout, with the SRAM macros as empty cells
   * - Abstract LEF
     - ``6_final.lef``
     - outline, signal pins, supply pins on the M9 straps, obstructions on M1 to M8
   * - Liberty at SS
     - ``6_final_slow.lib``
     - timing model at 0.63 V and 100 C, library ``ldpc_decoder_slow``
   * - Liberty at FF
     - ``6_final_fast.lib``
     - timing model at 0.77 V and 0 C, library ``ldpc_decoder_fast``
   * - Netlist
     - ``6_final.v``
     - the final netlist with the scan chains stitched, without taps, fillers and decaps
   * - SPEF
     - ``6_final_slow.spef``, ``6_final_fast.spef``
     - the extracted parasitics. The kit's extraction rules have one corner, so both files hold the same
       extraction.
   * - SDC
     - ``6_final_func.sdc``, ``6_final_shift.sdc``
     - the constraints of the modes ``func`` and ``shift``, written by the timing tool with the reference
       register of the port budgets named, so that they read without the project's scripts
   * - Reference model
     - ``model/``
     - the Python model, which defines every output beat bit for bit
   * - Leakage report
     - ``reports/5_2_route_leakage.json``, ``reports/6_final_leakage.json``
     - leakage at TT by Vt class before and after leakage recovery (``make leakage-report``)

SRAM macros in the GDS
----------------------

The kit has no layout for its SRAM macros. The GDS therefore holds each macro as an empty cell under the
kit's name, placed as in the database, and the chip's GDS must supply the layouts under the same names.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - Cell
     - Instances
     - Size (um)
     - Use
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84
     - posterior banks
   * - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28
     - edge FIFOs
   * - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - check-state memory

The block's DRC and LVS read these cells as black boxes, so the layout inside them and its connection to
their M4 pins are checked only when the chip merges the real cells.

Checking the views
------------------

``make views-check`` reads the views in sessions of their own and fails on any of these:

* A port of the netlist has no pin in the abstract, or a pin is no port. A pin has the wrong direction, lies
  off the edge that *ldpc_decoder interface* (section Ports) gives it, is not on M4 (west and east) or M5
  (south), or is closer than 1 um to another pin or 4 um to a corner.
* A supply pin lies on another layer than M9, or the obstructions leave part of the outline open on M1 to
  M8.
* The abstract and a timing model differ in their pins, or a parent of four instances fails to link on the
  abstract in OpenROAD.
* In a fresh OpenSTA session with one timing model and the same parent, a port has no arc, or a port's
  figure differs from the block's own analysis on its extracted parasitics at that corner by more than 1% or
  0.5 ps, whichever is larger. Both sides take the clock edge at the clk pin and apply neither derates nor
  uncertainty, as the models do.
* A clock-to-output delay at FF is not below the one at SS.

``scan_en`` and ``test_mode`` are expected to have no arc, because the functional constraints hold them
low, and ``rst_n`` is left out of the comparison (see `Reset`_). ``make views-check-bad-input`` runs the
check on an abstract without the pin ``s_axis_tvalid`` and on a fast model whose ``m_axis_tlast`` is slower
than at SS, and fails unless each copy is rejected for its fault.


Placement
=========

The outline is a rectangle of 223.56 x 149.04 um. Place every instance in R0. A mirrored or rotated instance
puts the streams on the wrong edges and its supply straps off the bump plan.

The input stream lies on the west edge and the output stream on the east edge, both on M4. Clock, reset and
test pins lie on the south edge, on M5. Each pin is a shape on the outline, so you route to it from outside.

The abstract obstructs M1 to M8 over the whole outline, so nothing of the parent is routed over an instance
below M9. M9 holds the block's supply straps, which are its supply pins, and is free between them in the
abstract. Route no signal there, and run parent straps over an instance only where they cover the block's
straps of the same net.

Keep the parent's standard cells, taps and rows 2.16 um clear of the outline on every side. That is the
margin between the block's outline and its own rows, so the cells on both sides stand as far from the pins
and the strap ends as the block's own cells. As inside the block, a row piece shorter than 14 um left
between that halo and another obstacle gets no tap cell and must be blocked.

Pins and straps
---------------

The tables below are generated from the abstract by ``make pin-table``, with the origin at the south-west
corner of the outline. A signal pin's position is the centre of its shape.

.. include:: integration_pins.rst


Clock and timing
================

Connect ``clk`` to the clock of the LLR generator and the receiver of the instance. The block has no other
clock and does no domain crossing.

Clock tree
----------

The block's tree starts at the clk pin. The figures table gives the pin's capacitance and the insertion delay
from the pin to the block's registers at SS and FF, with an ideal edge at the pin: the earliest and the
latest register, and the mean arrival, which is the reference of the port budgets. Balance the parent's tree
so that the block's registers see the clock at their mean arrival together with the sender and receiver
registers. The clk pin of an instance is then reached earlier than those registers by the mean insertion
delay, less the delay of the parent's driver into the pin. The timing models carry the earliest and the
latest figure as the min and max clock tree path of clk.

Port budgets
------------

Every budget is referred to the clock edge at the block's mean register arrival.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Ports
     - Mode ``func``
     - Mode ``shift``
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``m_axis_tready``
     - arrive at most 355 ps after the edge, change no earlier than the edge
     - as in ``func``
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``, ``s_axis_tready``
     - valid 400 ps before the next edge, held until the edge
     - as in ``func``
   * - ``scan_in``
     - carry nothing: a gate with ``scan_en`` cuts them from the chains
     - arrive at most 4 ns after the edge, change no earlier than the edge
   * - ``scan_out``
     - driven low by the same gates
     - valid 4 ns before the next edge, held until the edge
   * - ``scan_en``
     - held low
     - arrives at most 4 ns after the edge, changes no earlier than the edge
   * - ``test_mode``
     - held low
     - held high
   * - ``rst_n``
     - asynchronous, see `Reset`_
     - arrives at most 4 ns after the edge, changes no earlier than 1 ns after the edge

The block's side of each budget is signed off with 5% OCV and a clock uncertainty of 27 ps for setup and 8 ps
for hold, with a BUFx2 driving each input and 5 fF on each output. The parent's side holds everything outside
the pin: the difference between the clock arrival at the sender or receiver and the block's mean arrival,
the sender's clock-to-output delay or the receiver's setup and hold, the wires and buffers in between, and
the parent's own OCV and uncertainty. A driver weaker than a BUFx2 or a load above 5 fF is not covered.

Timing models
-------------

The models time an instance in the parent without its netlist. Each is written at one corner from the
functional constraints without their driving cells, so no arc contains the driver that the block's
constraints assume. An input has a setup and a hold arc to clk, an output has a clock-to-output arc over its
load, and clk has its clock tree paths. Use them with these corrections, whose sizes are in the figures
table:

* The arcs contain neither the OCV derates nor the clock uncertainty of the block. Apply the parent's
  uncertainty as usual. A 5% derate of cell delays in the parent also derates the clock-to-output arcs, which
  gives the block's own output timing, but it leaves the setup and hold arcs as they are. Add the input setup
  and hold margins of the figures table to the parent's checks at the block's inputs.
* An output has one arc, its latest delay, and it serves the parent's hold checks too. The outputs can change
  earlier, as early as the earliest output change in the figures table, so time the receiver's hold against
  that figure.
* The setup arc of ``rst_n`` comes from the block's maximum-delay bound on that input, not from a clock
  check. Cut the parent's paths to ``rst_n`` (see `Reset`_).
* ``scan_en`` and ``test_mode`` have no arcs, and ``VDD`` and ``VSS`` appear as plain input pins.
* An output arc does not contain the resistance of the wire from the output's port buffer to its pin. The
  placement stage moves the port buffer of every stream output (``m_axis_tdata``, ``m_axis_tlast``,
  ``m_axis_tvalid`` and ``s_axis_tready``) to its pin, so that wire is short. The ``scan_out`` gates are
  placed beside the last flop of their chain when the chains are stitched, and these outputs are timed
  slightly early by the model. The figures table gives the
  largest difference that the views check found between a model arc and the block's own analysis.

For the sign-off of the parent, time the instances flat from their netlist and SPEF, which needs none of
these corrections.


Reset
=====

``rst_n`` is asynchronous and active low. Hold it low for at least three ``clk`` cycles with the clock
running, because the flops take a synchronous reset from the synchronizer and the clock gates open only on
clock edges. The internal reset follows the assertion and the release of ``rst_n`` at the third or fourth
rising edge, as *ldpc_decoder interface* (section Reset) describes. Inside the block the path from the pin
to the synchronizer is bounded to 500 ps in ``func``. Do not time ``rst_n`` against ``clk`` in the parent
in functional mode, and declare a false path to the ``rst_n`` pins of the instances there. In test mode,
with ``test_mode`` high, ``rst_n`` drives the flops' synchronous reset through the synchronizer bypass, so it
is then a synchronous input with the 4 ns budget of the scan inputs, and it must not change earlier than 1 ns
after the edge, as in mode ``shift``.

Instances released by one ``rst_n`` can leave reset one cycle apart, because each synchronizer resolves the
release on its own. A reset aborts the frame or packet in flight, so reset the LLR generator and the receiver
together with the block, or have them drop a frame that the reset cut short. The receiver sees such a frame
end without TLAST.


Test
====

Scan is full, in eight chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Since release 1.4 the
chains follow one depth-first walk of the clock tree, cut into eight, so that neighbouring flops of a chain
share a leaf or a nearby branch; the chain report of the tree stage (``4_cts_scan_chains.txt``) lists each
chain's first and last flop, and the netlist gives the order. Both ports of a chain sit on the south edge,
each at the free slot nearest its end of the chain (see the pin table). The chain lengths are in the figures
table. The kit's scan flops have only an inverted output, so each stage inverts, and a
chain of odd length inverts the data shifted through it. The port buffers do not invert.

Hold ``scan_en`` and ``test_mode`` low in functional operation. For test, drive ``test_mode`` high
throughout. It bypasses the reset synchronizer, so that ``rst_n`` reaches the flops directly. Drive
``scan_en`` high to shift, at up to 100 MHz, and low to capture. ``scan_en`` is also the test enable of the
five clock gates, which are open while it is high. Mode ``shift`` of the constraints times the shift.


Spare cells
===========

Since release 1.5 the layout holds 97 clusters of spare cells for a later change of function in metal alone
(*ldpc_decoder specification*, section Spare cells): 970 gates, 194 delay cells, 97 scan flops and 97 tie cells,
named ``spare_N_KIND`` after their cluster N and their kind in the spare table. Their outputs are open and
their inputs tied, so they add no port, pin or timing arc to the views. The 97 spare flops are in the eight
scan chains, whose lengths in the figures table include them, and hang on leaves of the ungated clock branch;
a parent shifts through them like any other flop. Their area (about 141 um2) is inside the block's utilization,
and their leakage is a line of its own in ``make leakage-report``. A metal-only change inside the block keeps
its outline, pins and straps, but the netlist, the timing models and the parasitics change with it and are
delivered again.

Power
=====

The power of one instance on the sign-off workload and its leakage at TT are in the figures table. The supply
pins are the block's M9 straps, listed in the pin tables.

IR drop
-------

The static IR drop inside the block, from its M9 straps to its cells and macros, is limited to 2% of the
supply on each rail. The drops of the levels add, so the chip's IR limit is shared out between them: an
instance takes 2% of the supply on each rail, and the bumps, pads and any parent grid above the M9 straps get
what remains. The drop measured on the current build is in the figures table.

The block's IR analysis feeds each rail from flip-chip bumps directly over the instance. Each rail has its own
array at a 50 um pitch, the VSS array is offset from the VDD array by 25 um in x and y, and both are centred
on the outline. Each bump lands a 16 um pad on the M9 straps of its rail below it.

.. list-table:: Bumps assumed by the IR analysis
   :header-rows: 1
   :widths: 14 34 34 18

   * - Rail
     - Pad centres x (um)
     - Pad centres y (um)
     - Bumps
   * - VDD
     - 11.78 + 50i, i = 0 to 4
     - 12.02 + 50j, j = 0 to 2
     - 15
   * - VSS
     - 36.78 + 50i, i = 0 to 3
     - 37.02 + 50j, j = 0 to 2
     - 12

The sign-off figure assumes this alignment. An instance that falls elsewhere on the package's bump grid has
its bumps shifted against its straps. With both arrays moved by half a pitch in x and y,
the drop stayed under 2% on both rails (figures table), so any of the four instances may take either
alignment. Other shifts were not analysed.


Reference model
===============

The Python model in ``model/`` defines every output beat, status word included. ``Decoder.unit`` takes the
beats of one frame or packet, up to its TLAST, as ``(tuser, tlast, tdata)`` tuples with TDATA as an integer,
and returns the output beats that it causes as ``(tlast, tdata)`` tuples: 66 payload beats and the status
beat for a frame, none for a packet. The decoder keeps the configuration from one unit to the next, as the
block does, and ``Decoder.reset`` restores the reset configuration. The RTL keeps six entries per vector, so
give the model ``entries=6``. This run encodes a random payload, passes it through the model's channel and
decodes the frame:

.. code-block:: console

   $ cd model
   $ python3 - <<'EOF'
   from channel import channel_llrs, encode, make_rng, random_payload
   from ldpc_model import Decoder, default_config, frame_beats

   rng = make_rng(1)
   codeword = encode(default_config(), random_payload(rng))
   beats = frame_beats(channel_llrs(codeword, 0.40, rng))
   output = Decoder(entries=6).unit(beats)
   print(f"{len(output)} output beats, status word {output[-1][1]:#x}")
   EOF
   67 output beats, status word 0x812

The status word 0x812 reports two iterations, pass and the limit 8. To check a capture from the parent, feed
the captured input beats in the order accepted and compare the output beats.


Revisions
=========

Revision A1 is a metal-only change of revision A0 (release 1.5). It is signed off as the level
``ldpc_decoder_a1`` with the top module ``ldpc_decoder`` and the same views, which ``make signoff`` writes
into ``build/a1``. Only the wiring on M1 to M5 and the vias V1 to V4 differ, so an instance of either
revision drops into the same place in the parent.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - A0 (``ldpc_decoder``)
     - A1 (``ldpc_decoder_a1``)
   * - Ports, pin shapes, pin order, outline, blockages and supply straps
     - as in `Placement`_ and `Pins and straps`_
     - unchanged from A0
   * - Configuration packet with limit field 0
     - rejected, bit 7 of the next status word set
     - accepted with limit 8
   * - Status word bit 12
     - always 0
     - 1 while the limit in force came from a packet with limit field 0
   * - Base layers, M6 to M9 and their vias
     - as built
     - unchanged from A0
   * - Hand-off views
     - ``build/flow/6_final.*``
     - ``build/a1/6_final.*``

The change adds logic in front of the register of ``m_axis_tdata[12]`` and of its skid slot, on the path
from ``m_axis_tready``; every other port path is A0's. Use A1's own timing models, which ``make a1-views``
writes and ``make a1-views-check`` checks as for A0.


Figures of the current build
============================

The figures below come from the release 1.5 run, which ran ``make signoff`` in a clean clone of commit 270e522
(see *Release 1.5 run* in the run records). That run wrote the views (``make views``) and passed the views
check, and the source column names the target or report of that run that gives each figure. The pin tables
come from the same abstract. Power, leakage of the macros and IR drop rest on the typical-only SRAM views and
are estimates. The release build is signed off: SIGNOFF PASS in the run and at the release bars (see
*tacna-ldpc*, section Release 1.5). Release 1.5 added the spare cells and rebuilt the clock tree again: the
insertion delay at the clk pin rose and the spread of the registers widened against release 1.4, so a parent
balanced to release 1.4's figures must be balanced again to these.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Figure
     - SS
     - FF
     - Source
   * - Capacitance of the clk pin
     - 2.6 fF
     - 3.1 fF
     - timing models
   * - Insertion delay from the clk pin, earliest to latest register
     - 267.1 to 410.4 ps (release 1.4: 281.6 to 389.8 ps)
     - 179.1 to 288.7 ps (release 1.4: 184.7 to 254.8 ps)
     - timing models, ``make views-check``
   * - Mean register arrival, the reference of the port budgets
     - 341.2 ps
     - 227.3 ps
     - ``make views-check``
   * - Input setup margin left out of the models
     - 32.0 ps
     - 21.0 ps
     - ``make views-check``
   * - Input hold margin left out of the models
     - 24.8 ps
     - 15.3 ps
     - ``make views-check``
   * - Output derate left out of the models, given by a 5% derate in the parent
     - 29.1 ps
     - 17.2 ps
     - ``make views-check``
   * - Earliest output change after the edge at the clk pin, without derates
     - 455.6 ps
     - 276.9 ps
     - ``make views-check``
   * - Largest lead of an output's latest delay over its earliest change
     - 120.9 ps
     - 55.7 ps
     - ``make views-check``
   * - Largest difference between a model arc and the block's analysis
     - -0.72 ps, ``m_axis_tdata[23]``
     - -0.69 ps, ``m_axis_tdata[23]``
     - ``make views-check``
   * - Scan chain lengths
     - 1,303 flops in chains 0 to 2 and 4 to 6, 1,304 in chains 3 and 7, the 97 spare flops included
     -
     - the tree stage's chain report (``4_cts_scan_chains.txt``)
   * - Power of one instance on the sign-off workload at TT and 889 ps (estimate)
     - 116.8 mW: clock network 12.8, registers 14.3, combinational cells 10.1, macros 79.6
     -
     - sign-off ``power`` of the release 1.5 run, ``make power-groups``
   * - Leakage of one instance at TT (macros estimated)
     - 1,318 uW: cells 157.6 uW (spares 1.1 uW), macros 1,160 uW (1,342 uW before leakage recovery)
     -
     - ``make leakage-report``
   * - Static IR drop inside the block (estimate), limit 2%
     - VDD 1.15% (8.0 mV), VSS 1.26% (8.8 mV) (met)
     -
     - sign-off ``ir`` of the release 1.5 run
   * - Static IR drop with the bump arrays shifted on the package grid
     - VDD 1.57% (11.0 mV), VSS 1.07% (7.5 mV), with both arrays moved by 25 um in x and y (met)
     -
     - ``flow/power_sources.tcl`` with ``BUMP_SHIFT=25`` on the release 1.1 build, then sign-off ``ir`` alone;
       not repeated on the release 1.2 to 1.5 builds, whose grid and macros are the same
