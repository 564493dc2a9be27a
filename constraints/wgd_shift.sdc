# Sensillum-WGD scan shift mode

# Find the pieces beside this file, or from the project root where a flow reads a copy of it
set constraints_dir [file dirname [info script]]
if {![file isdirectory [file join $constraints_dir shift]]} {
    set constraints_dir constraints
}

# Clocks, test inputs, port drivers and derates
source [file join $constraints_dir shift clocks.sdc]
source [file join $constraints_dir shift test.sdc]
source [file join $constraints_dir common boundary.sdc]
source [file join $constraints_dir common derates.sdc]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock_arrival [at_mean_arrival core_clk]
set reg_clock_arrival [at_mean_arrival reg_clk]

# Ports by clock domain
source [file join $constraints_dir shift core_domain_ports.sdc]
source [file join $constraints_dir shift register_domain_ports.sdc]
source [file join $constraints_dir shift resets.sdc]

# Crossings
source [file join $constraints_dir common crossings.sdc]
