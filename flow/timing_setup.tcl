# Implementation constraints
read_sdc $::env(FUNC_SDC)

# Release the test controls
# The repair steps see scan_en and test_mode as inputs that switch with the clock, so the paths they start
# (the scan enables, the clock gates' test enables and the reset bypass) are repaired for setup and hold too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports {scan_en test_mode}]

# Bound the reset bypass as in shift
# With test_mode free, rst_n also reaches every flop and both handshake outputs through the synchronizer
# bypass. Those paths take the shift budget of 4 ns as a bound, and only the synchronizer input keeps the
# functional one. Their hold is left to shift, where rst_n changes no earlier than 1 ns after the edge.
unset_path_exceptions -setup -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 4000
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_reset_sync.stage_first_reg/D] 500

# Cells kept out of repair
# DFFHQx4 has no scan twin, the plain flops and latches must not come back, and the fractional sizes crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFHQN* DFFLQN* DFFASRHQN* SDFL* DHL* DLL* ICGx*DC_*}
