name,figure,value
asrc_chip,bench_compute_cycles,1536
asrc_chip,bench_cycles,48680
asrc_chip,bench_latency_frames_max,1.778
asrc_chip,bench_latency_frames_port0,1.776
asrc_chip,bench_latency_frames_port1,1.775
asrc_chip,bench_latency_frames_port2,1.777
asrc_chip,bench_latency_frames_port3,1.774
asrc_chip,bench_latency_frames_port4,1.778
asrc_chip,bench_latency_frames_port5,1.774
asrc_chip,bench_run_cycles,186920
asrc_chip,cell_area_um2,272.16
asrc_chip,core_area_um2,4.09443e+06
asrc_chip,die_area_um2,7.10286e+06
asrc_chip,excepted_endpoints,27
asrc_chip,exceptions,8
asrc_chip,hold_slack_ns,2.03395
asrc_chip,max_delays_ns,8.138
asrc_chip,multicycles,-1
asrc_chip,period_ns,8.138
asrc_chip,power_mw,71.7484
asrc_chip,setup_slack_ns,0.705228
asrc_chip,synth_cells,50
asrc_chip,timed_endpoints,62
asrc_chip,wire_length_um,28517.9
asrc_core,bench_compute_cycles,1536
asrc_core,bench_cycles,48680
asrc_core,bench_latency_frames_max,1.778
asrc_core,bench_latency_frames_port0,1.776
asrc_core,bench_latency_frames_port1,1.775
asrc_core,bench_latency_frames_port2,1.777
asrc_core,bench_latency_frames_port3,1.774
asrc_core,bench_latency_frames_port4,1.778
asrc_core,bench_latency_frames_port5,1.774
asrc_core,bench_run_cycles,186920
asrc_core,cell_area_um2,874087
asrc_core,core_area_um2,3.4027e+06
asrc_core,die_area_um2,3.62948e+06
asrc_core,excepted_endpoints,1199
asrc_core,exceptions,10
asrc_core,hold_slack_ns,0.074816
asrc_core,max_delays_ns,20.345
asrc_core,multicycles,-1
asrc_core,period_ns,8.138
asrc_core,power_mw,43.9036
asrc_core,setup_slack_ns,0.43646
asrc_core,synth_cells,47706
asrc_core,timed_endpoints,48388
asrc_core,wire_length_um,2.94924e+06
