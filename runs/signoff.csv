name,figure,value
alb_slice,bench_decision_latency_cycles,10
alb_slice,bench_pipe_gps,1.11
alb_slice,bench_virus_window_end_ns,62694.1
alb_slice,bench_virus_window_start_ns,59090.5
alb_slice,cell_area_um2,7213.16
alb_slice,core_area_um2,18215.4
alb_slice,die_area_um2,18215.4
alb_slice,excepted_endpoints,0
alb_slice,exceptions,3
alb_slice,hold_slack_ns,0.016086
alb_slice,period_ns,0.9009
alb_slice,power_mw,64.4027
alb_slice,setup_slack_ns,0.020986
alb_slice,synth_cells,38146
alb_slice,timed_endpoints,33884
alb_slice,wire_length_um,476125
alb_slice_port_disable,bench_decision_latency_cycles,10
alb_slice_port_disable,bench_pipe_gps,1.11
alb_slice_port_disable,bench_virus_window_end_ns,62694.1
alb_slice_port_disable,bench_virus_window_start_ns,59090.5
alb_slice_port_disable,cell_area_um2,5512.39
alb_slice_port_disable,core_area_um2,18215.4
alb_slice_port_disable,die_area_um2,18215.4
alb_slice_port_disable,excepted_endpoints,0
alb_slice_port_disable,exceptions,3
alb_slice_port_disable,hold_slack_ns,0.018579
alb_slice_port_disable,period_ns,0.9009
alb_slice_port_disable,power_mw,64.8526
alb_slice_port_disable,setup_slack_ns,0.017569
alb_slice_port_disable,synth_cells,27808
alb_slice_port_disable,timed_endpoints,25484
alb_slice_port_disable,wire_length_um,468997
maracas_alb,bench_decision_latency_cycles,10
maracas_alb,bench_pipe_gps,1.11
maracas_alb,bench_virus_window_end_ns,62694.1
maracas_alb,bench_virus_window_start_ns,59090.5
maracas_alb,cell_area_um2,3371.54
maracas_alb,core_area_um2,92470.2
maracas_alb,die_area_um2,92470.2
maracas_alb,excepted_endpoints,358
maracas_alb,exceptions,9
maracas_alb,hold_slack_ns,0.008758
maracas_alb,max_delays_ns,13.4009
maracas_alb,period_ns,0.9009
maracas_alb,power_mw,283.865
maracas_alb,setup_slack_ns,0.012905
maracas_alb,synth_cells,19259
maracas_alb,timed_endpoints,17248
maracas_alb,wire_length_um,267753
maracas_alb_port_disable,bench_decision_latency_cycles,10
maracas_alb_port_disable,bench_pipe_gps,1.11
maracas_alb_port_disable,bench_virus_window_end_ns,62694.1
maracas_alb_port_disable,bench_virus_window_start_ns,59090.5
maracas_alb_port_disable,cell_area_um2,3504.17
maracas_alb_port_disable,core_area_um2,92707.6
maracas_alb_port_disable,die_area_um2,92707.6
maracas_alb_port_disable,excepted_endpoints,354
maracas_alb_port_disable,exceptions,9
maracas_alb_port_disable,hold_slack_ns,0.01657
maracas_alb_port_disable,max_delays_ns,13.4009
maracas_alb_port_disable,period_ns,0.9009
maracas_alb_port_disable,power_mw,286.86
maracas_alb_port_disable,setup_slack_ns,0.012006
maracas_alb_port_disable,synth_cells,19129
maracas_alb_port_disable,timed_endpoints,17240
maracas_alb_port_disable,wire_length_um,282321
