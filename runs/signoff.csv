name,figure,value
wgd,bench_backlog_launch_rate_2,0.5
wgd,bench_backlog_launch_rate_3,0.75
wgd,bench_backlog_launch_rate_4,1
wgd,bench_backlog_launch_rate_4_shallow,1
wgd,bench_config_latency_cycles,11
wgd,bench_free_latency_cycles,4
wgd,bench_launch_rate,1
wgd,bench_packet_latency_cycles,11
wgd,bench_read_clash_latency_cycles,12
wgd,cell_area_um2,19052.4
wgd,core_area_um2,43542.3
wgd,die_area_um2,45999.9
wgd,excepted_endpoints,325
wgd,exceptions,12
wgd,hold_slack_ns,0.007194
wgd,max_delays_ns,1.111
wgd,period_ns,1.111
wgd,power_mw,146.881
wgd,setup_slack_ns,0.08772
wgd,synth_cells,115810
wgd,timed_endpoints,91120
wgd,wire_length_um,934656
