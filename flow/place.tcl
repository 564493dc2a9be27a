# Placement of the wgd block

source $::env(TECH_DIR)/tech.tcl
source $::env(TECH_DIR)/corner_ss.tcl
set flow_dir [file dirname [info script]]
set result_dir $::env(PNR_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir

# Read the grid and the slow corner
read_db $result_dir/pdn.odb
foreach lib [concat $corner_lib_files $corner_macro_lib_files] {
    read_liberty $lib
}
set_dont_use $dont_use_cells

# Swap the flip-flops for scan flip-flops
# This comes ahead of the constraints, so that they bind to the new cells.
source $flow_dir/scan_replace.tcl
global_connect

# Find where the plan puts the spare tiles
set channel [open $::env(SPARE_PLAN)]
if {![regexp -line {^# insertion (\S+)$} [read $channel] -> spare_insertion]} {
    error "Place: the spare plan names no insertion point"
}
close $channel
if {$spare_insertion eq "before_global_placement"} {
    source $flow_dir/spares.tcl
}

# Read constraints and wire parasitics
read_sdc $::env(FUNC_SDC)
source $corner_rc_file
source $tech_dir/layers.tcl

# Buffer every signal port, so that each port meets a buffer of its own
# The port buffering leaves out inputs under case analysis, so scan_mode, which
# reaches the reset synchronizers' bypass, gets its buffer by hand. scan_en
# drives only the buffers of its own tree.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets scan_mode] -buffer_name scan_mode_buffer \
    -net_name scan_mode_buffered

# Pad the fit engine's cells by two sites on each side
# The fit engine sits at the centre, where the east-west buses of the launch and
# register paths cross it. Its horizontal tracks overflowed by one there with a
# site of padding once its retry slots had grown it to some 18,000 cells.
set fit_cells [get_cells -hierarchical u_fit.*]
puts "Place: padding [llength $fit_cells] fit engine cells"
set_placement_padding -instances $fit_cells -left 2 -right 2

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density 0.60

# Stitch the scan chains by location
source $flow_dir/scan.tcl
global_connect

# Insert the spare tiles on the global placement
# Detailed placement then moves the cells that overlap them.
if {$spare_insertion eq "after_global_placement"} {
    source $flow_dir/spares.tcl
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect

# Repair setup toward the stage margin
# The flow asks for a share of the core clock period in hand after placement,
# so repair aims there rather than at zero slack.
set setup_margin [stage_setup_margin placement core_clk]
repair_timing -setup -setup_margin $setup_margin
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Check the constraints for gaps
# An untimed endpoint, unclocked register or loop stops the stage here.
tee -quiet -file $report_dir/place_check_setup.rpt {check_setup -verbose}
if {[file size $report_dir/place_check_setup.rpt] > 0} {
    error "Place: the constraints leave gaps, listed in $report_dir/place_check_setup.rpt"
}

# Report timing and area
report_worst_slack -max > $report_dir/place_wns.rpt
report_tns > $report_dir/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/place_paths.rpt
report_design_area > $report_dir/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
# Estimate the static drop on each supply
# Macros draw the power that the specification gives them, read from the
# sign-off limits. Cells draw their Liberty power at default activity.
set limits [read [set channel [open $::env(LIMITS_FILE)]]]
close $channel
regexp {\[power\.macro_mw\]([^\[]*)} $limits -> macro_power
foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp -line "^$master_name = (\[0-9.\]+)" $macro_power -> milliwatts]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
    }
}
set_power_activity -input -activity 0.1
foreach net {VDD VSS} {
    tee -quiet -file $report_dir/place_ir_$net.rpt [list analyze_power_grid -net $net]
}

foreach report {wns tns area ir_VDD ir_VSS} {
    set channel [open $report_dir/place_$report.rpt]
    foreach line [split [read $channel] "\n"] {
        if {$line != "" && ($report in {wns tns area} || [string match "Percentage drop*" $line])} {
            puts "Place: $report [string trim $line]"
        }
    }
    close $channel
}

write_db $result_dir/place.odb
write_def $result_dir/place.def
write_verilog $result_dir/place.v
