name,figure,value
ldpc_decoder,bench_codeword_cycles,7327
ldpc_decoder,cell_area_um2,9388.67
ldpc_decoder,core_area_um2,31728.4
ldpc_decoder,die_area_um2,33319.4
ldpc_decoder,excepted_endpoints,4
ldpc_decoder,exceptions,5
ldpc_decoder,hold_slack_ns,0.008294
ldpc_decoder,max_delays_ns,0.5
ldpc_decoder,period_ns,0.889
ldpc_decoder,power_mw,116.792
ldpc_decoder,setup_slack_ns,0.009956
ldpc_decoder,synth_cells,55290
ldpc_decoder,timed_endpoints,53554
ldpc_decoder,wire_length_um,514832
ldpc_decoder_a1,bench_codeword_cycles,7327
ldpc_decoder_a1,cell_area_um2,9388.67
ldpc_decoder_a1,core_area_um2,31728.4
ldpc_decoder_a1,die_area_um2,33319.4
ldpc_decoder_a1,excepted_endpoints,4
ldpc_decoder_a1,exceptions,5
ldpc_decoder_a1,hold_slack_ns,0.008184
ldpc_decoder_a1,max_delays_ns,0.5
ldpc_decoder_a1,period_ns,0.889
ldpc_decoder_a1,power_mw,116.795
ldpc_decoder_a1,setup_slack_ns,0.01005
ldpc_decoder_a1,synth_cells,55109
ldpc_decoder_a1,timed_endpoints,53558
ldpc_decoder_a1,wire_length_um,515941
