Port-register skew
==================

Sign-off's ``clocks`` check holds every register on a port path within 5% of the period of the register
mean at every corner: 44.45 ps at SS. The second closing pass (``closing_pass2.rst``) failed it, and this
record holds the four attempts made on it, the figures that judged them and the cause that they found.
Every figure rests on the macros' typical-only views where a macro is in the path, and is an estimate there.

The item, as sign-off reported it in the second closing pass::

    OPEN  clocks       7 of 10 items passed, 717 s
            fail port_skew/func/SS/clk: 0.07374 ns (at most 0.04445), u_control.unload_read_address_6_reg/CLK at 0.3856, mean 0.3118; 9 of 284 port registers over

The nine registers are eight u_control.unload_read_address registers (on paths from ``m_axis_tready``) and
u_packer.active. They are clocked by the packer's gated branch, whose other 228 registers stand within
20 um of (212, 80) um at the east edge; these nine stand 120 to 180 um west of them, at (57, 86) and
(92, 80). The tree stage moves each clock gate to the centre of its registers, so the packer's gate stood
at (138, 80), and the tree builder fed the two far leaves from the branch's second level at (167, 67) over
129 and 78 um of wire.

How the attempts were measured
------------------------------

The estimates below come from an OpenROAD session that is not part of the repository: it read a stage's
database and the functional constraints (``scan_en`` and ``test_mode`` at 0, clocks propagated), estimated
the parasitics from the placement, or from a global route of its own with the platform's default layer
adjustments (not the flow's), found the port registers as the endpoints of paths from the inputs and the
startpoints of paths to the outputs (284, as in sign-off), and compared each register's arrival, midway
between early and late as the port budgets count it, with ``mean_clock_arrival clk`` at SS. On the tree
stage of the second closing pass (rebuilt from commit 6ee7417 at eight threads, with the same 4,036 hold
buffers and 2,298 global-route repair cells as that pass) it gave:

.. list-table::
   :header-rows: 1

   * - parasitics
     - mean
     - u_control.unload_read_address
     - u_packer.active
     - largest over the 284
   * - placement estimate, tree stage
     - 323.4 ps
     - +34.9 ps
     - +28.7 ps
     - +36.3 ps (status_packet_rejected)
   * - own global route, global-route stage
     - 340.1 ps
     - +53.1 ps
     - +48.0 ps
     - +53.1 ps
   * - extracted, sign-off
     - 311.8 ps
     - +73.7 ps
     - over 44.45 ps
     - +73.7 ps

The estimates fall short of the extracted figure by 39 ps (placement) and 21 ps (global route) on these
leaves, and only extraction judges the item.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - attempt
     - change
     - result
   * - 1, ECO stage (commit fde6ec7, second closing pass)
     - each leaf with a port register more than 30 ps after the mean fed from a new BUFx12f higher in its
       branch, on the routed database
     - stopped: on the new nets, which have no extracted parasitics, setup at SS fell to -83.6 ps and hold
       at FF to -38.4 ps; the same step at global routing stopped on EST-0104 (``closing_pass2.rst``)
   * - 2, tree stage, not committed
     - registers over 100 um from the median of their gate's registers, where they are at most 5% of them,
       get a copy of the gate (same clock, enable and test enable) at their centre: the packer's nine and
       the converter's 20 ``staging_data`` registers
     - judged on the placement estimate of the tree stage and stopped: the packer's gate moved 73 um east to
       its remaining registers and became the tree's farthest sink, the register mean rose from 323.4 to
       363.6 ps, and port registers still arrived up to 44.5 ps after it (status_packet_rejected; 29.6 ps
       for the converter's copy)
   * - 3, tree stage (commit c85a14d, reverted)
     - a leaf that clocks a port register and stands more than 60 um from its driver is fed from the net
       one level higher, where that net's driver is no farther away: the packer's two far leaves and five of
       the converter's
     - port registers within 36 ps of the mean on the placement estimate (the two far groups 11.4 and
       18.0 ps before it); setup at SS after the global-route repair fell from -32.7 ps to -91.1 ps, on every
       path from ``m_axis_tready``. The clean run (``make signoff`` in a clone of c85a14d) was stopped in
       detailed routing on that figure, then resumed from its saved global-route database after the figure
       was found to be pessimistic (below) and run through sign-off: SIGNOFF FAIL. Port skew passes at every
       corner (39.2 ps at SS, 32.7 at TT, 33.7 at FF; u_converter.beat_data_92 is now the latest, and the
       unload address registers are 7.3 ps before the mean); setup at SS misses by 32.6 ps on 11 endpoints
       (``m_axis_tready`` to u_control.decode_enable_register), hold at FF by 3.7 ps on 2, slew by 19 ps on 3
       pins of the long ``m_axis_tready`` wire, and routing has one M3 corner-spacing violation.

   * - 4, placement and tree stage (a work tree of 42d4376, stages run one by one at six and eight threads,
       not a clean run)
     - attempt 3's tree step (the ``flow/cts.tcl`` of c85a14d) and ``repair_design -max_wire_length 70`` at
       placement, which split 530 wires with 567 buffers, so that the ``m_axis_tready`` paths no longer hang on
       the late clock
     - setup at SS after the global-route repair -19.1 ps (flow), after routing -21.5 ps and after the ECO's
       SLVT swaps +4.8 ps (flow); sign-off on that layout (``--out build/signoff/exp4``, without the pending
       row): slack passes at every corner in both modes; port skew fails at 59.7 ps at SS (55.7 at TT, 53.4 at
       FF) on 11 port registers, now u_control.phase_1, unload_start, input_tail, input_enable and output_tail
       on two leaves of the ungated tree at (89, 75) um, while the unload address registers stay 8.7 ps
       before the mean; slew fails on one net of 48 loads over 68 x 57 um driven by a repair buffer
       (place16896, BUFx5), 29 pins at 508 ps

Attempt 3's global-route stage, against the same stage without it::

    without: flow: global route: after repair, slow setup WNS -32.7 ps TNS -58.0 ps, hold WNS 4.0 ps TNS 0.0 ps
    with:    flow: global route: before repair, slow setup WNS -48.5 ps TNS -1760.7 ps, hold WNS 12.2 ps TNS 0.0 ps
    with:    flow: global route: after repair, slow setup WNS -91.1 ps TNS -1722.9 ps, hold WNS 23.2 ps TNS 0.0 ps

Sign-off of attempt 3 (``make signoff`` in the clone of c85a14d, with the pending row of that commit)::

    FAIL  electrical   7 of 13 items passed, 391 s
            fail slew/func/SS: 3 pins over; worst place15325/A 0.339 ns (at most 0.32), _83098_/A1 0.3381 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed, 393 s
            fail setup/func/SS: -0.032616 ns (at least 0), m_axis_tready to u_control.decode_enable_register_reg/D; 11 of 21386 endpoints miss, by 0.1664 ns in all
    FAIL  clocks       10 of 11 items passed, 703 s
            fail pending/port_skew/*: nothing fails under the pending row ldpc_decoder:clocks:port_skew/*: remove the row
    FAIL  routing      5 of 6 items passed, 995 s
            fail rules/Corner_Spacing/M3: 1 in build/signoff/full/routing/violations.txt: _06107_ and scan_enable_check_b_110_net at 167.607 47.316 um
    SIGNOFF FAIL ldpc_decoder (not signed off): 23 passed; failed: routing, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off of attempt 4 (``signoff run signoff/ldpc_decoder.toml -j 10 --out build/signoff/exp4`` in the work tree, pending row removed)::

    FAIL  electrical   7 of 13 items passed, 272 s
            fail slew/func/SS: 29 pins over; worst place16892/A 0.5084 ns (at most 0.32), _81761_/A 0.5084 ns (at most 0.32)
    FAIL  clocks       7 of 10 items passed, 552 s
            fail port_skew/func/SS/clk: 0.059707 ns (at most 0.04445), u_control.phase_1_reg/CLK at 0.3719, mean 0.3122; 11 of 284 port registers over
    SIGNOFF FAIL ldpc_decoder (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures of the two sign-off runs: setup at SS -32.6 and +4.8 ps, hold at FF -3.7 and +5.3 ps, clock slew at TT
59.9 and 58.2 ps, clock skew 90.3 and 85.9 ps, power at TT 115.7 and 116.0 mW (estimates), IR drop 1.21% in both.


The flow's figures for these paths are pessimistic
--------------------------------------------------

The port budgets count from a reference register that ``at_mean_arrival`` picks when the constraints are
read. Each stage reads them right after loading its database, before its parasitics exist, so the register
picked is nearest the mean without wires. On attempt 3's global-route database, routed again with the flow's
layer adjustments, the register picked that way (m_axis_tdata[10]_reg) arrived at 383.3 ps late at SS against
a mean of 340.0 ps; reading the constraints again on the routed estimate picked one at 365.0 ps, and the worst
``m_axis_tready`` path went from -20.8 to -2.4 ps. The same offset shows after extraction: the ECO stage gave
setup at SS as -59.3 ps where sign-off, which picks its reference on the extracted layout, gave -32.6 ps. The
flow's global-route stage itself reported -91.1 ps after its repair where the fresh route of the same database
gave -20.8 ps with the same reference; that difference, between the incremental routes of the repair and a
route from scratch, is not explained. The flow is not changed for this here: the repairs of every stage from
the tree on work against input budgets some 20 to 27 ps too tight and output budgets as much too loose.

Cause
-----

The worst path of attempt 3 at global routing runs from ``m_axis_tready`` at the east edge through its
input buffer at (210.6, 83.7) um and an AND gate to a BUFx8 at (202.1, 84.5), then 137 um west to the
u_control logic at (65, 80), whose wire stage takes 182 ps at SS, and from a BUFx24 there 121 um back east
to u_control.decode_enable_register at (171.3, 63.2), whose wire stage takes 100 ps. The unload address
registers at (57, 86) are reached the same way. Placement put this logic beside the unload address
registers, which feed the address multiplexers of all four banks, far from both the east port and the
packer. In the second closing pass the late clock of these registers (73.7 ps after the mean) gave their
input paths the time that the two wires take, and setup passed at +6.5 ps; clocked at the mean, they miss
by far more than the ECO stage can recover. The port skew and the setup of the ``m_axis_tready`` paths
therefore share one cause, the placement of the u_control unload logic, and no change of the tree alone
meets both: attempt 3 met the skew and missed setup by 32.6 ps.

Attempt 4 buffered those wires at placement and kept attempt 3's tree step. Setup then passed without the
late clock, and the unload address registers stayed before the mean, but the port skew moved to the
registers of the control unit's handshake on the ungated tree. Their two leaves are fed from
clkbuf_4_1_0_clk_regs at (66, 73) um, the same tree and places as in attempt 3, and extracted they arrive
about 27 ps later than there (the buffer's stage 61.5 against 47.3 ps at SS, the wire to the leaf 46.8 against
37.5 ps): the routes of these clock nets through the crowded control region changed with the new buffers. The
placement estimate of the tree stage put every port register within 36 ps of the mean in attempts 3 and 4
alike, and a global route of the own session put the handshake registers at 108 ps; neither foresees the
extracted figure, so every attempt was judged only after extraction. What is left is a tree that clocks the
port registers of the control region from short, lightly loaded nets, with margin for the routes (for
example a branch of their own off the ungated root), the slew of the one repair net above, and the
constraints read again once each stage's parasitics stand. None of it is made.

The item stays in ``signoff/pending`` with the figure of the second closing pass, whose flow this commit
holds (its stages are those of commit 042012e; rebuilt from commit 6ee7417 through global routing,
they gave the same hold buffers, repair cells and slack): that flow is the only one whose
sign-off has no other open item. The layouts of attempts 3 and 4 pass port skew or setup, not both.

Release 1.1 removed the cause in the RTL, with register slices at both stream edges, and the port-register
skew then passed at every corner: 20.5 ps at SS, 8.6 ps at TT and 5.3 ps at FF, on 241 port registers
(``registered_ports.rst``, ``release_1_1.rst``). The item left ``signoff/pending``.
