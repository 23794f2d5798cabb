Port-register skew
==================

Sign-off's ``clocks`` check holds every register on a port path within 5% of the period of the register
mean at every corner: 44.45 ps at SS. The second closing pass (``closing_pass2.rst``) failed it, and this
record holds the three attempts made on it, the figures that judged them and the cause that they found.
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
       18.0 ps before it) and within 39.7 ps on the own global route (the far groups 17.9 and 24.0 ps
       before it); but setup at SS after the global-route repair fell from -32.7 ps to -91.1 ps, on every
       path from ``m_axis_tready``; the clean run (``make signoff`` in a clone of c85a14d) was stopped in
       detailed routing

Attempt 3's global-route stage, against the same stage without it::

    without: flow: global route: after repair, slow setup WNS -32.7 ps TNS -58.0 ps, hold WNS 4.0 ps TNS 0.0 ps
    with:    flow: global route: before repair, slow setup WNS -48.5 ps TNS -1760.7 ps, hold WNS 12.2 ps TNS 0.0 ps
    with:    flow: global route: after repair, slow setup WNS -91.1 ps TNS -1722.9 ps, hold WNS 23.2 ps TNS 0.0 ps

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
meets both. That fix is not made: it belongs to placement, and is the next attempt on this item.

The item stays in ``signoff/pending`` with the figure of the second closing pass, which the flow of this
commit reproduces (its stages are those of commit 042012e).
