name,figure,value
wgd,bench_free_latency_cycles,4
wgd,bench_launch_rate,1
wgd,bench_packet_latency_cycles,11
wgd,cell_area_um2,18111.4
wgd,core_area_um2,43542.3
wgd,die_area_um2,45999.9
wgd,excepted_endpoints,325
wgd,exceptions,12
wgd,hold_slack_ns,0.00825
wgd,max_delays_ns,1.111
wgd,period_ns,1.111
wgd,power_mw,145.653
wgd,setup_slack_ns,0.093786
wgd,synth_cells,110447
wgd,timed_endpoints,89068
wgd,wire_length_um,908802
