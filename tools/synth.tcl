# Sensillum-WGD synthesis

# Read the arguments
if {[llength $argv] < 6} {
    error "usage: gatesyn tools/synth.tcl TECH_DIR OUT_DIR THREADS EFFORT SDC RTL_FILES.."
}
lassign $argv tech_dir out_dir threads effort sdc_file
set rtl_files [lrange $argv 5 end]
puts "synth: [llength $rtl_files] source files, $threads threads, effort $effort"

# Read the technology set-up of the slow corner
source [file join $tech_dir tech.tcl]
source [file join $tech_dir corner_ss.tcl]
set_thread_count $threads

# Read the cells of all three flavours, then the macros, since the first library sets the units
read_liberty -dont_use $synthesis_dont_use_cells $corner_lib_files
read_liberty $corner_macro_lib_files
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
flow_source $corner_rc_file

# Keep every register of the source under its own name and polarity, for the register checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart in names, so that cells can be counted by unit
set_keep_hierarchy -all -across

# Gate register enables with the ICG cell, beside the clock gates that the source places
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Aim at the period less the flow's setup margin after synthesis
set_layout_estimate -figures [list aim [expr {1.0 - [dict get $stage_setup_margins synthesis]}]]

# Read the design and the functional constraints
read_slang -top wgd {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Hold the synthesis setup margin in hand on the core clock
# Synthesis trades all spare time for area, and its aim alone leaves at most
# some 120 ps of the period unused, under the 167 ps that the margin asks for.
# The core clock's setup uncertainty is therefore raised by the margin, taken
# to whole ps as the clock tree and global route stages take theirs, so that a
# netlist that meets this clock keeps the margin under the real constraints.
# synth_margin.py adds the held time back to the slack that the run reports.
set held_margin [expr {round([stage_setup_margin synthesis core_clk])}]
set_clock_uncertainty -setup [expr {[dict get $clock_setup_uncertainty core_clk] + $held_margin}] [get_clocks core_clk]
set channel [open [file join $out_dir held_margin.txt] w]
puts $channel "core_clk [get_property [get_clocks core_clk] period] $held_margin"
close $channel
puts "synth: core_clk setup margin of $held_margin ps held in hand"

# Build the netlist, keeping the inner stages for the equivalence check
set hints_dir [file join $out_dir hints]
file delete -force $hints_dir
synthesize -effort $effort -stages $hints_dir
report_results

# Add the hints on gated registers to the stages
write_hints $hints_dir

# Write the netlist, flat, with each cell named under its unit
write_netlist -flat -paths [file join $out_dir wgd.v]
puts "synth: wrote [file join $out_dir wgd.v]"

# Count cells and macros by unit, taking the allocators' copies together
set figures [dict create]
set copies [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set slash [string first / $name]
    set instance [expr {$slash < 0 ? "(top)" : [string range $name 0 [expr {$slash - 1}]]}]
    set unit [regsub -all {\[[0-9]+\]} $instance {[*]}]
    set kind [expr {[get_property $cell is_macro] ? "macros" : "cells"}]
    dict set copies $unit $instance 1
    dict incr figures "$unit $kind"
    set area [expr {[dict exists $figures "$unit area"] ? [dict get $figures "$unit area"] : 0.0}]
    dict set figures "$unit area" [expr {$area + [get_property $cell area]}]
}
set report [open [file join $out_dir cells_by_unit.txt] w]
puts $report [format "%-28s %9s %8s %7s %12s" unit instances cells macros area_um2]
set totals [dict create cells 0 macros 0 area 0.0]
foreach unit [lsort [dict keys $copies]] {
    set row [list $unit [dict size [dict get $copies $unit]]]
    foreach key {cells macros area} {
        set value [expr {[dict exists $figures "$unit $key"] ? [dict get $figures "$unit $key"] : 0}]
        lappend row $value
        dict set totals $key [expr {[dict get $totals $key] + $value}]
    }
    puts $report [format "%-28s %9d %8d %7d %12.1f" {*}$row]
}
puts $report [format "%-28s %9s %8d %7d %12.1f" total "" {*}[dict values $totals]]
close $report
puts "synth: [dict get $totals cells] cells and [dict get $totals macros] macros, [format %.1f [dict get $totals area]] um2"

# Write the reports
report_cell_usage > [file join $out_dir cell_usage.txt]
report_estimate -path_count 4 > [file join $out_dir estimate.txt]

report_worst_slack -max > [file join $out_dir timing.txt]
report_tns -max >> [file join $out_dir timing.txt]
report_checks -path_count 20 >> [file join $out_dir timing.txt]
report_results > [file join $out_dir results.txt]
puts "synth: reports in $out_dir"
