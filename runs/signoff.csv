name,figure,value
ldpc_decoder,bench_codeword_cycles,7327
ldpc_decoder,cell_area_um2,9549.51
ldpc_decoder,core_area_um2,31728.4
ldpc_decoder,die_area_um2,33319.4
ldpc_decoder,excepted_endpoints,2430
ldpc_decoder,exceptions,8
ldpc_decoder,hold_slack_ns,0.00543
ldpc_decoder,max_delays_ns,4.5
ldpc_decoder,period_ns,0.889
ldpc_decoder,power_mw,114.979
ldpc_decoder,setup_slack_ns,0.015153
ldpc_decoder,synth_cells,55145
ldpc_decoder,timed_endpoints,42921
ldpc_decoder,wire_length_um,458407
