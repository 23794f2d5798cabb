name,figure,value
ldpc_decoder,bench_codeword_cycles,7327
ldpc_decoder,cell_area_um2,9528.96
ldpc_decoder,core_area_um2,31728.4
ldpc_decoder,die_area_um2,33319.4
ldpc_decoder,excepted_endpoints,2442
ldpc_decoder,exceptions,8
ldpc_decoder,hold_slack_ns,0.006829
ldpc_decoder,max_delays_ns,4.5
ldpc_decoder,period_ns,0.889
ldpc_decoder,power_mw,114.857
ldpc_decoder,setup_slack_ns,0.004086
ldpc_decoder,synth_cells,55214
ldpc_decoder,timed_endpoints,42945
ldpc_decoder,wire_length_um,452856
