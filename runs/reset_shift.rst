Reset and scan enable in mode shift
===================================

Mode ``shift`` held scan_en at 1 by case analysis, and bounded rst_n by a maximum delay of 4 ns with its hold
check cut, for the reason that rst_n is asynchronous. With test_mode high, though, rst_n drives every flop's
synchronous reset through the synchronizer bypass, so in that mode it is a synchronous input. Both inputs are
now timed as inputs with the scan budget of 4 ns (``constraints/ldpc_decoder_shift.sdc``), and the
specification's timing plan lists every remaining case analysis and exception with its reason.

Hold of rst_n
-------------

With rst_n changing at the clock edge (minimum input delay 0), the path into the synchronizer's first stage
missed hold at FF, because that flop's clock comes up to 35 ps after the mean arrival there. repair_timing
left the path (RSZ-0064) in a trial tree on the netlist of f528b05 (-29.6 ps) and in the tree of this RTL
(-10.6 ps). In mode ``func`` the same path is bounded to 500 ps from the mean clock arrival, which leaves about
60 ps at SS between the pin and the flop. A delay cell before the flop trades one check for the other; the
tree stage's estimate for each cell of the list, at SS and FF::

    flow: cts: BUFx2_ASAP7_75t_R before the synchronizer gives setup 21.8 ps at SS and hold 1.6 ps at FF
    flow: cts: HB1xp67_ASAP7_75t_R before the synchronizer gives setup 19.4 ps at SS and hold 2.0 ps at FF
    flow: cts: HB2xp67_ASAP7_75t_R before the synchronizer gives setup 1.7 ps at SS and hold 11.0 ps at FF
    flow: cts: HB3xp67_ASAP7_75t_R before the synchronizer gives setup -17.9 ps at SS and hold 21.1 ps at FF
    flow: cts: HB4xp67_ASAP7_75t_R before the synchronizer gives setup -45.6 ps at SS and hold 32.1 ps at FF

An HB4xp67 inserted unconditionally at the tree stage of a first closing attempt took the functional setup
to -48.1 ps, and that attempt was stopped at global routing. No cell leaves both checks the 15 ps margin of
the tree stage, so no cell is inserted. Instead, the tester changes rst_n no earlier than 1 ns after the shift
clock edge (minimum input delay 1000 ps in mode ``shift``), and the flow leaves rst_n's hold to that mode as
before. The integration notes give the same rule.

Checks
------

The CI check of the constraints now runs check_setup on the shift constraints too. A copy without scan_en's
input delay fails it::

    Warning: There is 1 input port missing set_input_delay.
      scan_en
    Warning: There are 10328 unconstrained endpoints.
