# Functional mode constraints
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 889 [get_ports clk]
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
# Hold scan_en low: in functional mode every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low: the reset then reaches the logic only through the two-flop synchronizer.
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set outside [at_mean_arrival clk]

# Input stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 355 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Output stream
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 400 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
set_input_delay {*}$outside -max 355 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Reset
# Give rst_n a clock only so that its paths are timed at all; the bound below replaces that budget.
set_input_delay {*}$outside 0 [get_ports rst_n]
# Bound rst_n to the synchronizer's first flop instead of timing it against clk: the input is asynchronous,
# and the two flops of reset_sync resolve its arrival, so only the wire delay up to them needs a limit.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 500
# Drop the hold check on rst_n for the same reason: an asynchronous input has no hold window to keep.
set_false_path -hold -from [get_ports rst_n]

# Scan ports
# In functional mode the chain ends carry nothing, and they keep the stream budgets so that every port is timed.
set_input_delay {*}$outside -max 355 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
