# Register port, north edge
set register_request [get_ports reg_req]
set register_held_inputs [get_ports {reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay {*}$reg_clock_arrival -min 0 $register_request
set_input_delay {*}$reg_clock_arrival -max 1800 $register_request
set_output_delay {*}$reg_clock_arrival -min 0 $register_outputs
set_output_delay {*}$reg_clock_arrival -max 1800 $register_outputs

# Time the held inputs from the pin alone, because the core domain reads them straight from the pins
set_input_delay {*}$reg_clock_arrival 0 $register_held_inputs

# Bound the held inputs to one core clock period without clock latency. The requester holds them from the rise of
# reg_req until reg_ack falls, and the core domain reads them only after the request toggle has passed its synchronizer.
set_max_delay 1111 -ignore_clock_latency -from $register_held_inputs

# Drop the hold checks of the held inputs, which stay stable for the whole access
set_false_path -hold -from $register_held_inputs
