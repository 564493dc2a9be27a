# Asynchronous reset inputs in scan shift

# Bound each reset from its port to one core clock period without clock latency, as in functional
# mode. In shift the synchronizers are bypassed, so the pins reach the units' reset registers and
# the register domain's copy of the core reset state directly, and no clock edge of the other
# domain times them.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]

# Drop the hold and removal checks of the resets, because the pins are held inactive while the
# chains shift and the synchronizers retime their release in functional mode
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
