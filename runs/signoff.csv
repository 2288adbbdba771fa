name,figure,value
ldpc_core,bench_bist_cycles,20320
ldpc_core,bench_cycles,79790
ldpc_core,bench_iteration_cycles,4067
ldpc_core,bench_lanes,32
ldpc_core,cell_area_um2,11460
ldpc_core,core_area_um2,102195
ldpc_core,die_area_um2,103581
ldpc_core,excepted_endpoints,0
ldpc_core,exceptions,8
ldpc_core,hold_slack_ns,0.01143
ldpc_core,period_ns,1
ldpc_core,power_mw,267.583
ldpc_core,setup_slack_ns,0.003097
ldpc_core,synth_cells,64748
ldpc_core,timed_endpoints,101276
ldpc_core,wire_length_um,1.07681e+06
