# Register port, north edge
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay {*}$reg_clock_arrival -min 0 $register_inputs
set_input_delay {*}$reg_clock_arrival -max 1800 $register_inputs
set_output_delay {*}$reg_clock_arrival -min 0 $register_outputs
set_output_delay {*}$reg_clock_arrival -max 1800 $register_outputs
