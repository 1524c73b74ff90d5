name,figure,value
alb_slice,bench_decision_latency_cycles,10
alb_slice,bench_pipe_gps,1.11
alb_slice,cell_area_um2,5238.75
alb_slice,core_area_um2,18136.1
alb_slice,die_area_um2,18136.1
alb_slice,excepted_endpoints,0
alb_slice,exceptions,3
alb_slice,hold_slack_ns,0.014101
alb_slice,period_ns,0.9009
alb_slice,power_mw,27.4918
alb_slice,setup_slack_ns,0.016143
alb_slice,synth_cells,26543
alb_slice,timed_endpoints,24272
alb_slice,wire_length_um,485788
maracas_alb,bench_decision_latency_cycles,10
maracas_alb,bench_pipe_gps,1.11
maracas_alb,cell_area_um2,3325.41
maracas_alb,core_area_um2,90004.8
maracas_alb,die_area_um2,90004.8
maracas_alb,excepted_endpoints,354
maracas_alb,exceptions,9
maracas_alb,hold_slack_ns,0.011296
maracas_alb,max_delays_ns,13.4009
maracas_alb,period_ns,0.9009
maracas_alb,power_mw,119.704
maracas_alb,setup_slack_ns,0.017829
maracas_alb,synth_cells,18842
maracas_alb,timed_endpoints,16980
maracas_alb,wire_length_um,245667
