# Register clock domain ports in scan shift
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[16]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[16]}]

set_input_delay {*}$reg_clock_arrival -min 0 $register_inputs
set_input_delay {*}$reg_clock_arrival -max 4000 $register_inputs
set_output_delay {*}$reg_clock_arrival -min 0 $register_outputs
set_output_delay {*}$reg_clock_arrival -max 4000 $register_outputs
