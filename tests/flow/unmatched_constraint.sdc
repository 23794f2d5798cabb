# Functional constraints with a stale port name
source constraints/ldpc_decoder_func.sdc

# Name a port that the design lacks
set_input_delay -clock clk -max 355 [get_ports s_axis_tkeep]
