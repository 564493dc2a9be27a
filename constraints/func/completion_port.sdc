# Completion port, east edge
set completion_inputs [get_ports {cmp0_valid cmp0_id* cmp1_valid cmp1_id*}]
set completion_outputs [get_ports cmp_credit*]

set_input_delay {*}$core_clock_arrival -min 0 $completion_inputs
set_input_delay {*}$core_clock_arrival -max 440 $completion_inputs
set_output_delay {*}$core_clock_arrival -min 0 $completion_outputs
set_output_delay {*}$core_clock_arrival -max 440 $completion_outputs
