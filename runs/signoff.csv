name,figure,value
frame_builder,bench_credit_hold_mbps,485
frame_builder,bench_map_hold_mbps,485
frame_builder,bench_request_latency_cycles,69
frame_builder,bench_throughput_mbps,3762
frame_builder,cell_area_um2,9860.6
frame_builder,core_area_um2,40768.6
frame_builder,die_area_um2,41649.2
frame_builder,excepted_endpoints,230
frame_builder,exceptions,14
frame_builder,hold_slack_ns,0.015853
frame_builder,max_delays_ns,11
frame_builder,outline_aspect,1.2
frame_builder,period_ns,1
frame_builder,power_mw,51.8979
frame_builder,setup_slack_ns,0.007625
frame_builder,synth_cells,60324
frame_builder,timed_endpoints,42577
frame_builder,wire_length_um,476263
