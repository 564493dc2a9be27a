# Hand-off views of the wgd block

source $::env(TECH_DIR)/tech.tcl
set flow_dir [file dirname [info script]]
set result_dir $::env(PNR_DIR)
set view_dir $result_dir/views
file mkdir $view_dir
set sdc_file $::env(FUNC_SDC)
set view $::env(VIEW)
set_thread_count $::env(THREADS)

# Read the design at one corner alone
# With several corners loaded, the fast view would take the slow corner's
# clock-to-output times and hide hold misses at the top. The abstract, the
# netlist and the constraints are written at the slow corner.
set stage_corners [expr {$view eq "abstract" ? "ss" : $view}]
source $flow_dir/corners.tcl
source $flow_dir/fill.tcl
read_db $result_dir/$::env(VIEWS_FROM).odb
source $corner_rc_file
set ::clock_tree_built 1

# Write the abstract, the netlist and the constraints
# The SDC is written as the session holds it, with the port budgets tied to
# this layout's mean clock arrival.
if {$view eq "abstract"} {
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    write_abstract_lef -bloat_occupied_layers $view_dir/wgd.lef
    write_verilog -remove_cells $filler_cells $view_dir/wgd.v
    write_sdc $view_dir/wgd.sdc
    puts "Views: wrote the abstract, netlist and constraints to $view_dir"
    exit
}

# Read the constraints without the ports' driving cells
# The timing model would count the clock port's driving cell into every arc,
# and the top gives its own drivers.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc $sdc_file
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
