# Core clock domain ports in scan shift

# Chains 0 to 15 shift in the core domain
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}

set core_inputs [get_ports [concat {pkt_valid pkt_queue* pkt_last pkt_data* launch_ready cmp0_valid cmp0_id* cmp1_valid cmp1_id* core_rst_n} $core_scan_inputs]]
set core_outputs [get_ports [concat {pkt_ready pkt_credit* launch_valid launch_data* cmp_credit*} $core_scan_outputs]]

set_input_delay {*}$core_clock_arrival -min 0 $core_inputs
set_input_delay {*}$core_clock_arrival -max 4000 $core_inputs
set_output_delay {*}$core_clock_arrival -min 0 $core_outputs
set_output_delay {*}$core_clock_arrival -max 4000 $core_outputs
