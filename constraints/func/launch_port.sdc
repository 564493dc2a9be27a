# Launch port, east edge
set launch_inputs [get_ports launch_ready]
set launch_outputs [get_ports {launch_valid launch_data*}]

set_input_delay {*}$core_clock_arrival -min 0 $launch_inputs
set_input_delay {*}$core_clock_arrival -max 440 $launch_inputs
set_output_delay {*}$core_clock_arrival -min 0 $launch_outputs
set_output_delay {*}$core_clock_arrival -max 440 $launch_outputs
