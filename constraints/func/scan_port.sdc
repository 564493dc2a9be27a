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

# Give the scan ports the shift budget's share of the period
# In shift every port has 4.0 ns of the 10 ns period. The same 40% of the core
# period, 444 ps, stands for the scan ports here, where they carry nothing.
set_input_delay {*}$core_clock_arrival -min 0 $core_scan_inputs
set_input_delay {*}$core_clock_arrival -max 444 $core_scan_inputs
set_output_delay {*}$core_clock_arrival -min 0 $core_scan_outputs
set_output_delay {*}$core_clock_arrival -max 444 $core_scan_outputs
set_input_delay {*}$reg_clock_arrival -min 0 $register_scan_input
set_input_delay {*}$reg_clock_arrival -max 444 $register_scan_input
set_output_delay {*}$reg_clock_arrival -min 0 $register_scan_output
set_output_delay {*}$reg_clock_arrival -max 444 $register_scan_output

# Leave the chain ends out of functional setup timing
# The last flip-flop of each chain is a functional register that happens to end
# a chain, and nothing outside reads scan_out until shift, which times it.
set_false_path -setup -to [get_ports scan_out*]
