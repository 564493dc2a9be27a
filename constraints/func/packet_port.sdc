# Packet port, west edge
set packet_inputs [get_ports {pkt_valid pkt_queue* pkt_last pkt_data*}]
set packet_outputs [get_ports {pkt_ready pkt_credit*}]

set_input_delay {*}$core_clock_arrival -min 0 $packet_inputs
set_input_delay {*}$core_clock_arrival -max 560 $packet_inputs
set_output_delay {*}$core_clock_arrival -min 0 $packet_outputs
set_output_delay {*}$core_clock_arrival -max 560 $packet_outputs
