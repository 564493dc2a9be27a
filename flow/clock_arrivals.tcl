# Clock arrivals of the final layout

source $::env(TECH_DIR)/tech.tcl
set flow_dir [file dirname [info script]]
set result_dir $::env(PNR_DIR)
set report_dir $result_dir/reports
set sdc_file $::env(FUNC_SDC)
set stage $::env(ARRIVALS_FROM)
set_thread_count $::env(THREADS)

# Read the design at every corner
# The stages that repair time at the slow and fast corners alone; the
# typical corner is loaded here only to measure the trees.
set stage_corners {ss tt ff}
source $flow_dir/corners.tcl
source $flow_dir/reports.tcl
read_db $result_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $corner_rc_file

# Extract the routed wires
# The kit has one set of extraction rules, so every corner reads one SPEF.
# It is deleted once read, because the ECO and the views keep their own.
set spef_file $result_dir/${stage}_clocks.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
foreach corner $stage_corners {
    read_spef -corner $corner $spef_file
}
file delete $spef_file

# Write the arrivals
write_clock_arrivals $report_dir/${stage}_clock_arrivals.tsv $stage_corners
