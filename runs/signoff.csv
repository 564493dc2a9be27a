name,figure,value
wgd,bench_free_latency_cycles,4
wgd,bench_launch_rate,1
wgd,bench_packet_latency_cycles,11
wgd,cell_area_um2,18875.3
wgd,core_area_um2,43542.3
wgd,die_area_um2,45999.9
wgd,excepted_endpoints,325
wgd,exceptions,12
wgd,hold_slack_ns,0.007057
wgd,max_delays_ns,1.111
wgd,period_ns,1.111
wgd,power_mw,146.888
wgd,setup_slack_ns,0.092228
wgd,synth_cells,117146
wgd,timed_endpoints,91180
wgd,wire_length_um,931822
