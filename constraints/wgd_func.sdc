# Sensillum-WGD functional mode

# Find the pieces beside this file, or from the project root where a flow reads a copy of it
set constraints_dir [file dirname [info script]]
if {![file isdirectory [file join $constraints_dir func]]} {
    set constraints_dir constraints
}

# Clocks, test inputs, port drivers and derates
source [file join $constraints_dir func clocks.sdc]
source [file join $constraints_dir func test.sdc]
source [file join $constraints_dir common boundary.sdc]
source [file join $constraints_dir common derates.sdc]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock_arrival [at_mean_arrival core_clk]
set reg_clock_arrival [at_mean_arrival reg_clk]

# Ports by interface
source [file join $constraints_dir func packet_port.sdc]
source [file join $constraints_dir func launch_port.sdc]
source [file join $constraints_dir func completion_port.sdc]
source [file join $constraints_dir func register_port.sdc]
source [file join $constraints_dir func scan_port.sdc]

# Crossings and asynchronous resets
source [file join $constraints_dir common crossings.sdc]
source [file join $constraints_dir func resets.sdc]
