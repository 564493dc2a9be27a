# Asynchronous reset inputs
set_input_delay {*}$core_clock_arrival 0 [get_ports core_rst_n]
set_input_delay {*}$reg_clock_arrival 0 [get_ports reg_rst_n]

# Bound each reset from its port to one core clock period without clock latency. Both resets are asserted
# asynchronously and released through a two-stage synchronizer in their own domain, so no clock edge times them.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]

# Drop the hold and removal checks of the resets, because the synchronizers retime their release
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
