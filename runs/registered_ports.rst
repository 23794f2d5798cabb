Registered stream ports
=======================

Release 1.0 was not signed off on the port-register skew: nine registers that ``m_axis_tready`` reached, the
unload read address registers of ``u_control`` and the packer's active flag, arrived 73.7 ps after the register
mean at SS against 44.45 ps (``port_skew.rst``). The stream handshakes ran straight into the control unit's load
and unload logic, 120 to 180 um from the pins, and no tree met both the skew and the setup of those paths. The
change of this record removes that cause in the RTL and builds the clock of the new port registers on purpose.

Design change
-------------

Every stream port now meets a register of a slice at its own edge (*ldpc_decoder specification*, section
Stream slices). ``stream_in_slice`` holds the beat registers that the converter used to hold, the item state
that keeps the frame boundary and a registered ``s_axis_tready``. ``stream_out_slice`` holds the packer's two
beat slots, the reservation count with a registered room flag and the unload-done register, so that
``m_axis_tready`` reaches slice registers only. Each slice has its own copy of the synchronizer's second stage,
and both handshake outputs and ``m_axis_tlast`` are ANDed with it. The input slice needs no skid entry, because
the converter takes a beat in every cycle. The stitching gates each scan port with ``scan_en``, so in mode
``func`` the chain ends are not port registers.

.. list-table:: Cycle figures of the bench
   :header-rows: 1

   * - figure
     - release 1.0
     - registered ports
   * - ``bench_codeword_cycles``
     - 7,327
     - 7,327
   * - status beat accepted to ``s_axis_tready`` high
     - after the same edge
     - after the second edge that follows
   * - synthesized standard cells
     - 7,678.4 um2
     - 7,689.0 um2

The flow gathers each slice at its edge between the two global placements and holds it there, so the logic is
placed around it. The synchronizer's first stage goes to the ``rst_n`` pin. The tree stage takes these port
registers off the tree, gives each group a root buffer and leaves of its own, and feeds the root from the
ungated tree net whose arrival puts the group 18 ps before the register mean on the placement estimate.
The tree, global-route and ECO stages read the constraints again once their parasitics stand.

Findings of the first runs
--------------------------

Each run below went from the RTL of commit fce040b or its working state through the stage named, at eight
threads in the working checkout.

.. list-table::
   :header-rows: 1

   * - class
     - what the run showed
     - cause
     - fix
   * - merged reset copies
     - setup at placement -229.8 ps, from ``u_input_slice.reset_copy_reg`` to ``s_axis_tready`` and to the
       syndrome registers (-166.8 ps)
     - synthesis merged the two slice copies and the synchronizer's second stage, which load the same first
       stage, into one flop that reset the whole design from the west edge
     - ``keep`` on the flops of both slices and of ``reset_sync`` before generic synthesis
   * - register names
     - the output slice's unload-done register came out as ``u_control.unload_done_reg``, the first reset stage
       as ``reset_request_reg``, and the stitching stopped on the missing synchronizer
     - a register that drives a module output takes the name of the net in the parent
     - the ``register_name`` attribute on the slices' output registers and on the first stage
   * - slice logic left inside
     - with the registers moved after global placement, ``s_axis_tready`` missed by 190.6 ps: the reset mux
       of the input slice still stood where the first placement had put it
     - the move came after the timing-driven placement
     - the registers move between the two global placements and stay fixed through the second; setup at
       placement +7.2 ps
   * - first reset stage far from its pin
     - ``u_reset_sync.stage_first_reg`` at (203.6, 81.3) um, 81 um above ``rst_n``, arriving 44.8 ps after
       the mean at SS on the tree's estimate
     - placement pulled it towards the three second stages
     - moved to the ``rst_n`` pin with the slices, and given a branch of its own
   * - tap choice
     - taps limited to 60 um from the branch root found only leaf nets at the edges, and the slices came
       82 to 95 ps after the mean; without the limit, a pick that corrected only a fixed branch delay
       jumped between +104.8 and -105.3 ps
     - the branch delay from a tap depends on the wire to the root, from 24 to 82 ps in the rounds measured
     - a model of a fixed part, taken as the mean of the measured rounds, and 0.1 ps per um of wire, with
       eight rounds and the best one kept: 7.3, 1.3 and 6.2 ps from the target
   * - legalization at global route
     - two runs stopped with DPL-0036 on ``wire21958``, ``wire21962`` and ``wire21611``
     - the repair puts a wire buffer on the route of its wire, which can cross a macro; in the run that was
       traced, ``wire21611`` stood at (130.7, 146.9) um, over the check-state macro at the north edge, and the
       legalizer found no site for it within its search window of 27 um
     - every standard cell over a macro or its halo moves to the nearest side before legalizing (19 cells in
       the next run, among them ``wire21611``)

The run after these fixes gave, at global route after repair, setup +2.2 ps at SS, hold +15.0 ps at FF after
one hold round, no overflow and 380 repair cells (2,298 in release 1.0). A fresh global route of that database
put every port register between -30.1 and -10.3 ps of the register mean at SS and between -8.1 and +13.9 ps at
FF.

The reference register of the port budgets
------------------------------------------

The port budgets count from the register that ``at_mean_arrival`` picks when the constraints are read. On
the tree's database of that run, read without wires it picked ``u_check_a.u_merge.held_sum_10_reg``, which the
placement estimate put 3.8 ps before the mean at SS (3.2 ps at FF). Read again on the estimate, it picked
``u_check_b.edge_column_57_reg``, 0.4 ps from the mean. On the global-route database of the same run, routed
afresh, the pick without wires lay 1.3 ps before the mean at SS (1.5 ps at FF), and the re-read picked
``u_check_a.u_merge.keys_53_reg``, on the mean. On this design the pick therefore moved by less than 4 ps. On
release 1.0's global-route database, where the pick had been 16 to 27 ps off, the re-read moved setup at SS
from -32.7 to -16.3 ps.

The incremental global route
----------------------------

In attempt 3 of ``port_skew.rst`` the flow's global-route stage read -91.1 ps after its repair where a fresh
route of the saved database read -20.8 ps. That database no longer exists, and the question was taken to the
release 1.0 build, where the gap runs the other way: the stage's incremental route reads -32.7 ps and a fresh
route -47.8 ps. The gap is not the flow's. After ``-end_incremental`` every net has a route that reaches its
pins, the saved routes time the same in a new session, and the reference register is the same. The two routes
differ on 9,575 of 67,282 nets, above all on the clock trunks of the control region::

    incremental  clknet_2_0_0_clk_regs  M4:13.1 M5:19.9  M6:33.1 M7:88.9   (165.3 um)
    fresh        clknet_2_0_0_clk_regs  M4:39.3 M5:134.5 M6:4.6  M7:0.6    (203.5 um)

Fresh routes of the same database gave -47.8, -77.4 and -71.1 ps depending only on the parasitics present when
the route started. With ``-critical_nets_percentage 0`` the result repeated exactly, so the router's order
follows the slack that it finds at the start. The extracted detailed route of that build read -26.6 ps, and its
clock arrivals matched the incremental route's within 1.5 ps against the reference register, while the fresh
route was 55 ps off for ``u_control.phase_1_reg``. The stage's incremental figure is the one that detailed
routing follows, so the flow is left as it is. A figure at global route carries tens of picoseconds of
route-to-route spread, mostly through the layers of the clock trunks.

Outcome
-------

The release 1.1 run (``release_1_1.rst``) met the port-register skew at every corner: 20.5 ps at SS, 8.6 ps at
TT and 5.3 ps at FF against 44.45 ps, on 241 port registers, with setup met at every corner (+6.3 ps at SS).
It missed four other items. Two come from this change: the synchronizer's first stage feeds the slices' reset
copies besides its second stage, which the crossings rule forbids, and the ``scan_out`` gates drive their ports
without a buffer. The other two are the hold of the first stage's own branch against its second stage (-7.8 ps at
FF, closed by the ECO stage after the release) and the clock slew of one leaf of the packer's gated branch.
