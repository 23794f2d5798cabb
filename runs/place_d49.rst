Placement after pipelining
==========================

The flow from synthesis to detailed placement on commit 82d60c1, in a clean clone with an empty build
folder: the CI run of ``.ci/run`` (ten threads) through global placement, then ``make place flow-image``
with twelve threads on the same build. The RTL pipelines the merge, the delta sort and the basis
(D = 49) after the worst paths of ``place_e6.rst``.

Results
-------

::

    flow: scan swap: 10329 flops replaced by scan flops
    flow: floorplan: standard cells 8433.4 um2, macros 8110.3 um2
    flow: floorplan: core 210.492 x 140.400 um, die 214.812 x 144.720 um
    Design area 17416 um^2 59% utilization.
    flow: place: worst slack max 2.65, tns max 0.00

================================== ======================================= =========================
figure                             place_e6 (D 45)                         place_d49 (D 49)
================================== ======================================= =========================
logic cells after synthesis        49,338 (9,195 flops)                    48,772 (10,329 flops)
core                               208.76 x 139.32 um                      210.49 x 140.40 um
placed standard cells, taps        70,866, 4,801                           69,013, 4,825
LVT, RVT, SLVT (no taps)           83.1%, 14.3%, 2.5%                      83.7%, 16.3%, 0.0%
WNS, TNS (SS, func)                -4.0 ps, -16.9 ps                       +2.7 ps, 0 ps
codeword_cycles (bench)            7,263                                   7,327
================================== ======================================= =========================

The worst paths now start at ``u_check_b.generate_column`` and end at ``generate_inverse``: the lookup of
the coefficient of a column from the active table and its inversion, in the message generator's stage.
The merge, the delta sorter and the basis are off the list. Repair stops as soon as the design meets the
clock, so the margin that the clock tree and routing will take is not yet there.

In the same CI run the floorplan check, the flow checks through global placement and
``signoff run --early`` on the globally placed database passed, and the run took 21 minutes.

Not run: the clock tree, hold at FF, routing and everything after.
