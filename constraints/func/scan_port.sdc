# Scan ports in functional mode

# Chains 0 to 15 shift in the core domain and chain 16 in the register domain
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set register_scan_input [get_ports {scan_in[16]}]
set register_scan_output [get_ports {scan_out[16]}]

# Give the scan ports the whole period, because their data matters only in shift, which holds them to its own budget
set_input_delay {*}$core_clock_arrival -min 0 $core_scan_inputs
set_input_delay {*}$core_clock_arrival -max 0 $core_scan_inputs
set_output_delay {*}$core_clock_arrival -min 0 $core_scan_outputs
set_output_delay {*}$core_clock_arrival -max 0 $core_scan_outputs
set_input_delay {*}$reg_clock_arrival -min 0 $register_scan_input
set_input_delay {*}$reg_clock_arrival -max 0 $register_scan_input
set_output_delay {*}$reg_clock_arrival -min 0 $register_scan_output
set_output_delay {*}$reg_clock_arrival -max 0 $register_scan_output
