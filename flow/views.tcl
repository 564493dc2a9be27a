# Hand-off views of the wgd block

source $::env(TECH_DIR)/tech.tcl
set flow_dir [file dirname [info script]]
set result_dir $::env(PNR_DIR)
set view_dir $result_dir/views
file mkdir $view_dir
set view $::env(VIEW)
set_thread_count $::env(THREADS)

# Read the design at one corner alone
# With several corners loaded, the fast view would take the slow corner's
# clock-to-output times and hide hold misses at the top. The abstract and the
# netlist are written at the slow corner, and each mode's constraints at the
# slow and fast corners that sign-off times it at.
switch $view {
    abstract { set stage_corners ss }
    mode { set stage_corners {ss ff} }
    default { set stage_corners $view }
}
source $flow_dir/corners.tcl
source $flow_dir/fill.tcl
read_db $result_dir/$::env(VIEWS_FROM).odb
source $corner_rc_file
set ::clock_tree_built 1

# Write the abstract and the netlist
if {$view eq "abstract"} {
    source $tech_dir/layers.tcl
    write_abstract_lef -bloat_occupied_layers $view_dir/wgd.lef
    write_verilog -remove_cells $filler_cells $view_dir/wgd.v

    # Leave the top supply layer open over the supply pins
    # The bloated abstract obstructs the whole outline on every layer that
    # the block uses, M9 too, where it would cover the supply pins that the
    # chip's grid lands on. M9 holds nothing but those pins.
    set channel [open $view_dir/wgd.lef]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set in_obstruction 0
    set dropping 0
    foreach line $lines {
        set word [string trim $line]
        if {$word eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && $word eq "END"} {
            set in_obstruction 0
            set dropping 0
        } elseif {$in_obstruction && [regexp {^LAYER (\S+) ;$} $word -> layer]} {
            set dropping [expr {$layer eq $top_supply_layer}]
        }
        if {!$dropping} {
            lappend kept $line
        }
    }
    set channel [open $view_dir/wgd.lef w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    puts "Views: wrote the abstract and netlist to $view_dir, with no obstruction on $top_supply_layer"
    exit
}

# Write one mode's constraints as sign-off reads them
# The port budgets are tied to a register near this layout's mean clock
# arrival at both corners.
if {$view eq "mode"} {
    foreach sdc_file $::env(MODE_SDC) {
        read_sdc $sdc_file
    }
    set_propagated_clock [all_clocks]
    write_sdc $view_dir/wgd_$::env(MODE).sdc
    puts "Views: wrote the constraints of mode $::env(MODE) to $view_dir"
    exit
}

# Read the constraints without the ports' driving cells
# The timing model would count the clock port's driving cell into every arc,
# and the top gives its own drivers.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc $::env(FUNC_SDC)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]

# Extract the routed wires for this corner
# The kit has one set of extraction rules, so every corner's SPEF holds the
# same wires; each is written under its corner's name for the integrator.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view_dir/wgd_$view.spef
read_spef $view_dir/wgd_$view.spef

# Write the timing model
write_timing_model -library_name wgd_$view -cell_name wgd $view_dir/wgd_$view.lib
puts "Views: wrote the $view corner's Liberty and SPEF to $view_dir"
