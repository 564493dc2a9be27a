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

# Read constraints and wire parasitics
read_sdc $::env(FUNC_SDC)
source $corner_rc_file
source $tech_dir/layers.tcl

# Place globally, driven by timing
global_placement -timing_driven -density 0.60

# Stitch the scan chains by location
source $flow_dir/scan.tcl
global_connect

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing and area
report_worst_slack -max > $report_dir/place_wns.rpt
report_tns > $report_dir/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report_dir/place_paths.rpt
report_design_area > $report_dir/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
foreach report {wns tns area} {
    puts "Place: [string trim [read [set channel [open $report_dir/place_$report.rpt]]]]"
    close $channel
}

write_db $result_dir/place.odb
write_def $result_dir/place.def
write_verilog $result_dir/place.v
