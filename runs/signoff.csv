name,figure,value
asrc_chip,bench_compute_cycles,1536
asrc_chip,bench_cycles,48680
asrc_chip,cell_area_um2,272.16
asrc_chip,core_area_um2,4.34285e+06
asrc_chip,die_area_um2,7.4289e+06
asrc_chip,excepted_endpoints,29
asrc_chip,exceptions,9
asrc_chip,hold_slack_ns,1.7194
asrc_chip,max_delays_ns,8.138
asrc_chip,multicycles,-1
asrc_chip,period_ns,8.138
asrc_chip,power_mw,104.747
asrc_chip,setup_slack_ns,-2.42504
asrc_chip,synth_cells,50
asrc_chip,timed_endpoints,65
asrc_chip,wire_length_um,29086
asrc_core,bench_compute_cycles,1536
asrc_core,bench_cycles,48680
asrc_core,cell_area_um2,970241
asrc_core,core_area_um2,3.62948e+06
asrc_core,die_area_um2,3.86358e+06
asrc_core,excepted_endpoints,987
asrc_core,exceptions,10
asrc_core,hold_slack_ns,0.01519
asrc_core,max_delays_ns,20.345
asrc_core,multicycles,-1
asrc_core,period_ns,8.138
asrc_core,power_mw,78.0668
asrc_core,setup_slack_ns,0.136765
asrc_core,synth_cells,47968
asrc_core,timed_endpoints,53072
asrc_core,wire_length_um,3.08869e+06
