=========================
ldpc_decoder integration
=========================

``ldpc_decoder`` is a hard macro with one clock, one asynchronous reset and two AXI4-Stream ports. The
controller places four instances, each with its own LLR generator on the west side and its own receiver on
the east side. This note lists what you need to connect and time an instance in the parent level. The
function and the port behaviour are given in *ldpc_decoder specification* and *ldpc_decoder interface*.


Views
=====

An instance is handed over with these views:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - GDS
     - the routed layout
   * - Abstract LEF
     - outline, pins, obstructions and power straps
   * - Liberty
     - port timing for the parent's static timing analysis
   * - Netlist
     - the final netlist with scan stitched
   * - SPEF
     - the extracted parasitics of the block
   * - SDC
     - the constraints of the modes ``func`` and ``shift``
   * - Reference model
     - the Python model in the ``model`` directory, which defines the output bit for bit
   * - Leakage report
     - leakage at TT by Vt class, before and after leakage recovery

Timing figures that involve the SRAM macros rest on their typical-only Liberty views and are estimates.


Clock and timing
================

Connect ``clk`` to the same clock as the LLR generator and the receiver. The block has no other clock and
does no domain crossing.

The port budgets are referred to the mean arrival of ``clk`` at the block's registers. The sender has 355 ps
from its clock edge to the block's input pins, and the receiver gets the block's outputs 400 ps before the
next edge. Both figures include the difference between the parent's clock arrival at the sender or receiver
and the block's mean arrival, so balance the parent's clock tree to the block's insertion delay.

``rst_n`` is not timed against ``clk``. It only needs to reach the pin within the maximum delay set in the
block's constraints and to stay low for at least three clock cycles.


Reset
=====

The block synchronizes the assertion and the release of ``rst_n``. A reset aborts the frame or packet in
flight, so reset the LLR generator and the receiver together with the block, or have them drop a frame that
the reset cut short. The receiver sees such a frame end without TLAST.


Test
====

Hold ``scan_en`` and ``test_mode`` low in functional operation. For scan, drive ``test_mode`` high, which
bypasses the reset synchronizer, and shift at up to 100 MHz through the eight chains from ``scan_in`` to
``scan_out``. The test pins sit on the south edge with ``clk`` and ``rst_n``.


Power and routing
=================

The block routes its signals on M2 to M7 and its power up to M8 and M9. Its IR analysis assumes the bump
plan of the specification (section Power grid): each rail fed from its own bumps at a 50 um pitch, landing on
16 um pads over the M9 straps. A chip that feeds the block more sparsely needs a new analysis.

The static IR drop inside the block is held to 2% of the supply on each rail, from its straps to its cells
and macros. In a hierarchy the drops of the levels add, so the IR limit of the chip is shared out between
the levels, and the parent's grid gets what remains after the block's share.
