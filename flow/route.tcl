# Routing of the wgd block

source $::env(TECH_DIR)/tech.tcl
set flow_dir [file dirname [info script]]
set result_dir $::env(PNR_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
set sdc_file $::env(FUNC_SDC)
set_thread_count $::env(THREADS)

# Read the clocked design at the slow and fast corners
set stage_corners {ss ff}
source $flow_dir/corners.tcl
source $flow_dir/reports.tcl
read_db $result_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Price the global routes with the calibrated capacitance factor
# The nets of the worst paths run with fewer close neighbours than the table
# assumes and their global routes are longer than their detailed routes, so
# the estimate puts more capacitance on them than extraction finds. Its wire
# capacitance is scaled by the factor that flow/tech/calibrate_route_estimate.py
# derives from an earlier routed block, which leaves these unit values outside
# the layer RC check's 5%.
# The factor and the estimate of the repaired routes are written for the next
# calibration, and the slack correlation judges the result.
source $corner_route_rc_file
set stream [open $report_dir/global_route_factor.txt w]
puts $stream "capacitance_factor $route_capacitance_factor"
close $stream
source $tech_dir/layers.tcl
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

# Route globally on M2 to M7
# Part of the tracks of M2 and M3 is held back for the detailed router's pin
# access and vias: 15% of M2 and a fifth of M3. M4 to M7, which carry no cell
# pins, keep 10%. The kit's own set-up holds back a quarter. M2 kept a fifth
# until the east-west nets to the free registers of cores 4 to 7, which run
# under the bottom edge of the north record SRAMs, overflowed one gcell edge
# there by one track, while global routes use a fifth of M2 over the core.
# At 15% of M4 to M7 the buses over the fit engine at the centre overflowed.
# The detailed router's markers show whether the rest is enough. The router writes its congestion
# report only where overflow is left. Overflow stops the stage, unless
# ROUTE_ALLOW_OVERFLOW is 1 for a trial of the detailed router on it.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-$max_routing_layer 0.10
set congestion_report $report_dir/global_route_congestion.rpt
file delete $congestion_report
set allow_overflow [expr {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW) eq "1"}]
proc stop_on_overflow {} {
    global congestion_report result_dir report_dir allow_overflow
    set overflow [count_markers $congestion_report]
    set stream [open $report_dir/global_route_overflow.txt w]
    puts $stream "overflow_edges $overflow"
    close $stream
    if {$overflow > 0 && $allow_overflow} {
        puts "Routing: global route left overflow on $overflow gcell edges, and goes on as ROUTE_ALLOW_OVERFLOW asks"
    } elseif {$overflow > 0} {
        write_db $result_dir/global_route_failed.odb
        puts "Routing: global route left overflow on $overflow gcell edges; see $congestion_report"
        exit 1
    } else {
        puts "Routing: global route left no overflow"
    }
}
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose} message]} {
    puts "Routing: global route failed: $message"
    stop_on_overflow
    exit 1
}
stop_on_overflow

# Report timing on the global routes
estimate_parasitics -global_routing
write_stage_timing global_route_unrepaired $report_dir/global_route_timing_before_repair.txt

# Repair on the global routes
# The margins are the flow's for global routing, the setup margin taken to
# whole ps. Changed nets are routed again at the end of the session.
set setup_margin [expr {round([stage_setup_margin global_route core_clk])}]
set hold_margin [stage_hold_margin global_route]
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion_report
stop_on_overflow

# Report the stage after global routing
# The estimate is also written, one SPEF a corner, for the next calibration.
estimate_parasitics -global_routing -spef_file $report_dir/global_route_estimate.spef
write_stage_timing global_route $report_dir/global_route_timing.txt

# Report the 200 worst setup endpoints at the slow corner, for the slack correlation with sign-off
report_checks -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 -format end -digits 2 \
    -no_line_splits > $report_dir/global_route_endpoints.rpt
write_clock_arrivals $report_dir/global_route_clock_arrivals.tsv $stage_corners

# Repair antennas on the global routes
# The kit's technology LEF has no antenna rules, so this finds nothing
# today; it stays so that a LEF with rules is honoured.
repair_antennas
check_antennas -report_file $report_dir/antennas.rpt

# Route in detail
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Count the router's violations
set violations [count_markers $drc_report]
puts "Routing: $violations violations left by the detailed router"
set stream [open $report_dir/route_drc_count.txt w]
puts $stream "router_violations $violations"
close $stream

# Save the routed design before extraction
write_db $result_dir/route.odb
write_def $result_dir/route.def

# Extract the routed wires and report timing at each corner
# The kit has one set of extraction rules, so both corners read one SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $result_dir/route.spef
foreach corner $stage_corners {
    read_spef -corner $corner $result_dir/route.spef
}
write_stage_timing detailed_route $report_dir/route_timing.txt

# Report the 200 worst extracted setup paths at the slow corner with their nets, for the next calibration
report_checks -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 -fields {net} -digits 2 \
    > $report_dir/route_worst_paths.rpt
write_clock_arrivals $report_dir/route_clock_arrivals.tsv $stage_corners
