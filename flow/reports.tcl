# Stage reports of the back end

# Count the markers of a router's report
# The routers write one "violation type" line for each marker; a report
# that was not written holds none.
proc count_markers {file_name} {
    set count 0
    if {[file exists $file_name]} {
        set stream [open $file_name]
        foreach line [split [read $stream] "\n"] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr count
            }
        }
        close $stream
    }
    return $count
}

# Find the registers on port paths
# Returns the full names of their clock pins. Clock ports and the test
# inputs held by case analysis start no port path.
proc port_register_pins {} {
    set excluded {scan_en scan_mode}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend excluded [get_full_name $source]
        }
    }
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $excluded} {
            lappend data_inputs $port
        }
    }
    set register_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set register_pins [get_full_name $pin] 1
    }
    set found {}
    foreach pin [get_fanout -from $data_inputs -endpoints_only] {
        foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
            set name [get_full_name $cell_pin]
            if {[dict exists $register_pins $name]} {
                dict set found $name 1
            }
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $register_pins $name]} {
            dict set found $name 1
        }
    }
    return [dict keys $found]
}

# Read the rising-edge clock arrival at a sink pin
# Returns a list of clock, early and late arrival, or nothing.
proc sink_arrival {pin_name corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return [list $clock $early $late]
        }
    }
    return {}
}

# Write the early and late arrival of each clock's rising edge at every sink
# Kinds: port (a register on a path from or to a port), register, macro.
# scripts/clock_report.py reads the table and prints insertion delay and skew.
proc write_clock_arrivals {file_name corners} {
    set block [ord::get_db_block]

    # Collect the clock pins of the macros
    set sinks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                dict set sinks [get_full_name $pin] macro
            }
        }
    }

    # Collect the register clock pins and mark those on port paths
    # A register file's read clock counts as a register pin in the timer.
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {![dict exists $sinks $name]} {
            dict set sinks $name register
        }
    }
    foreach name [port_register_pins] {
        if {[dict get $sinks $name] eq "register"} {
            dict set sinks $name port
        }
    }

    # Read each sink's arrival at every corner
    set stream [open $file_name w]
    puts $stream "clock\tcorner\tpin\tkind\tearly_ps\tlate_ps"
    foreach corner $corners {
        dict for {name kind} $sinks {
            set arrival [sink_arrival $name $corner]
            if {[llength $arrival] == 3} {
                puts $stream "[lindex $arrival 0]\t$corner\t$name\t$kind\t[lindex $arrival 1]\t[lindex $arrival 2]"
            }
        }
    }
    close $stream
    puts "Clock arrivals: [dict size $sinks] sinks at corners $corners in $file_name"
}

# Write a stage's slack at the slow and fast corners
# The table holds the worst and total negative slack over the loaded
# corners, which is the slow corner's for setup and the fast one's for
# hold; the worst paths at those corners follow it.
proc write_stage_timing {stage file_name} {
    set stream [open $file_name w]
    puts $stream "stage $stage"
    foreach {kind delay} {setup max hold min} {
        with_output_to_variable worst [list report_worst_slack -$delay -digits 2]
        with_output_to_variable total [list report_tns -$delay -digits 2]
        regexp {([-0-9.]+)\s*$} [string trim $worst] -> worst_value
        regexp {([-0-9.]+)\s*$} [string trim $total] -> total_value
        puts $stream "${kind}_wns_ps $worst_value"
        puts $stream "${kind}_tns_ps $total_value"
        puts "Timing: $stage $kind WNS $worst_value ps, TNS $total_value ps"
    }
    close $stream
    report_checks -path_delay max -scenes ss -format full_clock_expanded -group_path_count 5 >> $file_name
    report_checks -path_delay min -scenes ff -format full_clock_expanded -group_path_count 5 >> $file_name
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file_name
}
