# Timing and routing ECO of the wgd block

source $::env(TECH_DIR)/tech.tcl
set flow_dir [file dirname [info script]]
set result_dir $::env(PNR_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
set sdc_file $::env(FUNC_SDC)
set_thread_count $::env(THREADS)

# Read the final design at the slow and fast corners
set stage_corners {ss ff}
source $flow_dir/corners.tcl
source $flow_dir/reports.tcl
source $flow_dir/fill.tcl
read_db $result_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $corner_rc_file
source $tech_dir/layers.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Read the parasitics of each corner
# Sign-off's SPEF files are taken where ECO_SPEF_DIR names their folder
# (CORNER.spef); otherwise the routed wires are extracted here.
proc read_parasitics {name} {
    global stage_corners result_dir
    if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne "" && $name eq "start"} {
        foreach corner $stage_corners {
            read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
        }
        return
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $result_dir/eco_$name.spef
    foreach corner $stage_corners {
        read_spef -corner $corner $result_dir/eco_$name.spef
    }
}

# Set the aims of the rounds
# A round runs while setup or hold at any corner misses its margin or the
# router has left violations. The margins are the flow's for the ECO, zero as
# sign-off judges, and ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) can raise
# them to leave room for extraction differences.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : [stage_setup_margin eco core_clk]}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : [stage_hold_margin eco]}]
set hold_buffer BUFx2_ASAP7_75t_R
set rounds 3
set drc_report $report_dir/eco_drc.rpt
file copy -force $report_dir/route_drc.rpt $drc_report

# Save the design as it stands
# Extraction drops the router's patches from the database, so the design is
# written before each extraction: here, and after each round's routing.
proc save_design {} {
    global result_dir filler_cells
    write_db $result_dir/eco.odb
    write_def $result_dir/eco.def
    write_verilog -remove_cells $filler_cells $result_dir/eco.v
}
save_design
read_parasitics start
write_stage_timing eco_start $report_dir/eco_timing_start.txt

# Run the rounds
# Router violations that a round did not reduce, such as spacing between
# two macros' own obstructions, end the rounds once timing is met. A round
# that changes no cell, or gains neither slack nor violations, ends them.
set last_violations -1
for {set round 1} {$round <= $rounds} {incr round} {
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set violations [count_markers $drc_report]
    puts [format "ECO: round %d starts at setup %.1f ps, hold %.1f ps, %d router violations" \
        $round $setup_slack $hold_slack $violations]
    set timing_met [expr {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin}]
    if {$timing_met && ($violations == 0 || $violations == $last_violations)} {
        break
    }
    if {$round > 1 && $setup_slack <= $last_setup + 1.0 && $hold_slack <= $last_hold + 1.0 && $violations >= $last_violations} {
        puts "ECO: round [expr {$round - 1}] gained nothing, so the rounds end"
        break
    }
    set last_setup $setup_slack
    set last_hold $hold_slack

    # Note where every cell stands
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }

    # Repair on the routed wires
    # Where timing is met, the round only routes again.
    global_route -start_incremental
    if {!$timing_met} {
        repair_design
        repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

        # Pad the hold ends that repair leaves
        # Each gets one buffer in front of its pin. The next round, on wires
        # extracted again, adds another where one was not enough.
        set padded 0
        foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_property $end endpoint]
            if {![get_property $pin is_port]} {
                insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name eco_hold -net_name eco_hold
                incr padded
            }
        }
        puts "ECO: round $round padded $padded hold ends"
    }

    # Legalize the new and changed cells alone
    # Cells that kept their master and place are locked while the placer runs.
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend unchanged $inst
            }
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Drop the wires of nets whose pins changed or moved
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set added [expr {[llength [$block getInsts]] - [dict size $before]}]
    puts "ECO: round $round added $added cells and reroutes [dict size $touched] nets"
    if {[dict size $touched] == 0 && $violations == $last_violations} {
        global_route -end_incremental
        fill_rows
        break
    }

    # Route the changed nets again
    global_route -end_incremental
    repair_antennas
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    fill_rows
    save_design
    read_parasitics round$round
    set last_violations $violations
}

# Report the stage
set violations [count_markers $drc_report]
set stream [open $report_dir/eco_drc_count.txt w]
puts $stream "router_violations $violations"
close $stream
puts "ECO: $violations violations left by the router"
write_stage_timing eco $report_dir/eco_timing.txt

# Stream the GDS of the last saved design
source $flow_dir/stream.tcl
stream_gds $result_dir/eco.def $result_dir/eco.gds
