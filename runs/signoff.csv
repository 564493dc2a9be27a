name,figure,value
wgd,bench_backlog_launch_rate_2,0.498
wgd,bench_backlog_launch_rate_3,0.736
wgd,bench_backlog_launch_rate_4,1
wgd,bench_free_latency_cycles,4
wgd,bench_launch_rate,1
wgd,bench_packet_latency_cycles,11
wgd,cell_area_um2,19192.5
wgd,core_area_um2,43542.3
wgd,die_area_um2,45999.9
wgd,excepted_endpoints,327
wgd,exceptions,12
wgd,hold_slack_ns,0.007235
wgd,max_delays_ns,1.111
wgd,period_ns,1.111
wgd,power_mw,147.042
wgd,setup_slack_ns,0.079458
wgd,synth_cells,115809
wgd,timed_endpoints,91807
wgd,wire_length_um,964696
