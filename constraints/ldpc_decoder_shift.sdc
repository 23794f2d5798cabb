# Scan shift mode constraints
source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros with typical views only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Test controls
# Hold test_mode high: the reset synchronizer is bypassed, so rst_n drives the internal reset directly.
# scan_en is left free and timed as a scan input below, because it switches between the shift and capture
# cycles and must settle at every scan flop and clock gate test enable within the shift clock.
set_case_analysis 1 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set outside [at_mean_arrival clk]

# Scan chains and enable
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Streams
# The streams carry no data during shift. They keep their functional budgets so that every port stays timed.
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready}]
set_input_delay {*}$outside -max 355 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid s_axis_tready}]
set_output_delay {*}$outside -max 400 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Reset
# With test_mode high, rst_n reaches every flop's synchronous reset through the synchronizer bypass, so in
# this mode it is an ordinary synchronous input with the scan budget. The tester changes it no earlier than
# 1 ns after the edge, because the synchronizer's first stage, which the functional bound keeps close to the
# pin, leaves no room for a hold delay, and its clock comes up to 35 ps after the mean arrival at FF.
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_input_delay {*}$outside -min 1000 [get_ports rst_n]
