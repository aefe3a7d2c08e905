name,figure,value
frame_builder,bench_request_latency_cycles,69
frame_builder,bench_throughput_mbps,3762
frame_builder,cell_area_um2,8320.46
frame_builder,core_area_um2,40768.6
frame_builder,die_area_um2,41649.2
frame_builder,excepted_endpoints,232
frame_builder,exceptions,12
frame_builder,hold_slack_ns,0.009903
frame_builder,max_delays_ns,11
frame_builder,period_ns,1
frame_builder,power_mw,68.5169
frame_builder,setup_slack_ns,0.003892
frame_builder,synth_cells,50192
frame_builder,timed_endpoints,39112
frame_builder,wire_length_um,377579
