name,figure,value
wgd,bench_free_latency_cycles,4
wgd,bench_launch_rate,1
wgd,bench_packet_latency_cycles,11
wgd,cell_area_um2,18998.7
wgd,core_area_um2,43542.3
wgd,die_area_um2,45999.9
wgd,excepted_endpoints,325
wgd,exceptions,12
wgd,hold_slack_ns,0.006237
wgd,max_delays_ns,1.111
wgd,period_ns,1.111
wgd,power_mw,147.421
wgd,setup_slack_ns,0.052686
wgd,synth_cells,115302
wgd,timed_endpoints,91116
wgd,wire_length_um,926919
