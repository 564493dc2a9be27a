# Clock trees of the wgd block

source $::env(TECH_DIR)/tech.tcl
set flow_dir [file dirname [info script]]
set result_dir $::env(PNR_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
set sdc_file $::env(FUNC_SDC)

# Read the placed design at the slow and fast corners
set stage_corners {ss ff}
source $flow_dir/corners.tcl
source $flow_dir/reports.tcl
read_db $result_dir/place.odb
read_sdc $sdc_file
source $corner_rc_file
source $tech_dir/layers.tcl
set_dont_use $dont_use_cells

# Estimate clock wires on M5
# The kit's set-up prices clock wires at about 51 ohm/um, a mean over the
# lower layers. The trunks run on M5 and M6, where M5 has 19 ohm/um.
set_wire_rc -clock -layer M5

# Take the SRAMs off the clock nets
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers that feed them. Each SRAM is hung on the register
# tree once it stands.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        if {![get_property [get_pins $pin_name] is_clock]} {
            continue
        }
        dict lappend sram_clock_pins $inst [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "Clock tree: took [dict size $sram_clock_pins] SRAMs off their clock nets"

# Pick the tree cells from the cell list
# LVT buffers of 4x to 12x drive. BUFx12 is the largest that the cell list
# keeps, and weaker ones would need more levels on the long north-south run.
set tree_buffers {}
set cell_list [open $tech_dir/cells.txt]
foreach cell [split [read $cell_list] "\n"] {
    if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_L$} $cell -> drive] && $drive >= 4 && $drive <= 12} {
        lappend tree_buffers $cell
    }
}
close $cell_list
puts "Clock tree: buffers $tree_buffers"

# Build the trees
# The root enters at the middle of the south edge, so the farthest sinks of
# core_clk lie half the die's width east or west and its full height north
# of it. Clusters of 20 sinks within 30 um keep the last level short, and a
# buffer every 60 um holds the slew of the trunks. Options that only the
# tool in use knows come from tools/tools.mk, as CTS_TOOL_ARGS.
set tool_arguments [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list $tree_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 30 \
    -distance_between_buffers 60 \
    -balance_levels \
    -repair_clock_nets \
    -apply_ndr half \
    {*}$tool_arguments

# Find the leaf nets of a clock tree
# A leaf net drives register clock pins. The walk passes tree buffers only
# and stops at clock gates, so an SRAM never lands behind a gate it had not.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
        dict set register_clock_pins [get_full_name $pin] 1
    }
}
proc tree_leaves {net} {
    global register_clock_pins tree_buffers
    set leaves {}
    set drives_registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $tree_buffers} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[tree_leaves [$output getNet]]
                }
            }
        } elseif {[dict exists $register_clock_pins [$inst getName]/[[$iterm getMTerm] getName]]} {
            set drives_registers 1
        }
    }
    if {$drives_registers} {
        lappend leaves $net
    }
    return $leaves
}

# Hang each SRAM on the register tree beside it
# Each SRAM gets a buffer of its own, driven by the net that drives the
# nearest leaf buffer of its clock's tree, so it is clocked at the depth of
# the registers around it. Hung straight on a leaf, its two 25 fF clock pins
# and the wire to them put it over 100 ps behind its neighbours, and each
# input then needed five or six hold buffers. The SRAMs are aimed at the
# registers' mean arrival, neither later nor earlier: a later clock would
# only add to the 50 ps hold of their inputs, and an earlier one would take
# time from the allocator's write path into them.
set sram_buffer BUFx8_ASAP7_75t_L
dict for {inst pins} $sram_clock_pins {
    lassign [lindex $pins 0] first_iterm net_name
    set leaves [tree_leaves [$block findNet $net_name]]
    if {[llength $leaves] == 0} {
        error "Clock tree: no register leaf below $net_name for [$inst getName]"
    }
    lassign [$first_iterm getAvgXY] - pin_x pin_y
    set best_leaf ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
        if {$best_leaf eq "" || $distance < $best_distance} {
            set best_leaf $leaf
            set best_distance $distance
        }
    }
    set leaf_driver [[$best_leaf getFirstOutput] getInst]
    set parent_net ""
    foreach iterm [$leaf_driver getITerms] {
        if {[$iterm isInputSignal]} {
            set parent_net [$iterm getNet]
        }
    }
    set load_pins {}
    foreach item $pins {
        set iterm [lindex $item 0]
        $iterm connect $parent_net
        lappend load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }

    # Put the buffer just outside the SRAM's pin edge
    set box [$inst getBBox]
    set outside [ord::microns_to_dbu 1.0]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set buffer_x [expr {[$box xMin] - $outside}]
    } else {
        set buffer_x [expr {[$box xMax] + $outside}]
    }
    insert_buffer -buffer_cell $sram_buffer -load_pins $load_pins \
        -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name clkbuf_sram -net_name clknet_sram
    puts [format "Clock tree: %s on %s beside leaf %s" [$inst getName] [$parent_net getName] [$leaf_driver getName]]
}

# Find the branch that a clock net hangs from
# The walk goes up through tree buffers to the clock port or clock gate
# whose net starts the branch.
proc branch_root {net} {
    global tree_buffers
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} {
            return $net
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# Time the trees
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Measure each leaf and each clock's mean at the slow corner
# A leaf's arrival is that of its first register, since the registers of
# one leaf differ by little wire. The mean is over the registers.
proc measure_leaves {} {
    global block register_clock_pins leaf_arrival clock_mean
    set leaf_arrival {}
    set leaf_sinks {}
    dict for {pin_name -} $register_clock_pins {
        set net [[$block findITerm $pin_name] getNet]
        dict incr leaf_sinks [$net getName]
        if {![dict exists $leaf_arrival [$net getName]]} {
            lassign [sink_arrival $pin_name ss] clock early late
            dict set leaf_arrival [$net getName] [list $clock [expr {($early + $late) / 2}]]
        }
    }
    set totals {}
    set counts {}
    dict for {net_name entry} $leaf_arrival {
        lassign $entry clock arrival
        set count [dict get $leaf_sinks $net_name]
        if {![dict exists $totals $clock]} {
            dict set totals $clock 0.0
        }
        dict set totals $clock [expr {[dict get $totals $clock] + $arrival * $count}]
        dict incr counts $clock $count
    }
    set clock_mean {}
    dict for {clock total} $totals {
        dict set clock_mean $clock [expr {$total / [dict get $counts $clock]}]
    }
}

# Move port registers that lie far from their clock's mean
# A register on a port path must lie within 30 ps of its clock's mean
# arrival, the specification's port skew for ASAP7, at every corner. One
# over 20 ps from it at the slow corner is moved to the nearest leaf of its
# own branch, gated or free, within 40 um that lies closer to the mean.
proc even_port_registers {} {
    global block register_clock_pins leaf_arrival clock_mean
    set port_skew_aim 20.0
    set search_distance [ord::microns_to_dbu 40.0]
    set moved 0
    set left 0
    foreach pin_name [port_register_pins] {
        if {![dict exists $register_clock_pins $pin_name]} {
            continue
        }
        set iterm [$block findITerm $pin_name]
        lassign [sink_arrival $pin_name ss] clock early late
        set mean [dict get $clock_mean $clock]
        set offset [expr {abs(($early + $late) / 2 - $mean)}]
        if {$offset <= $port_skew_aim} {
            continue
        }
        set root [branch_root [$iterm getNet]]
        lassign [[$iterm getInst] getLocation] register_x register_y
        set best_net ""
        set best_offset [expr {$offset - 5.0}]
        dict for {leaf_name entry} $leaf_arrival {
            lassign $entry leaf_clock leaf_time
            set leaf_offset [expr {abs($leaf_time - $mean)}]
            if {$leaf_clock ne $clock || $leaf_offset >= $best_offset} {
                continue
            }
            set leaf [$block findNet $leaf_name]
            lassign [[[$leaf getFirstOutput] getInst] getLocation] driver_x driver_y
            if {abs($driver_x - $register_x) + abs($driver_y - $register_y) > $search_distance} {
                continue
            }
            if {[branch_root $leaf] ne $root} {
                continue
            }
            set best_net $leaf
            set best_offset $leaf_offset
        }
        if {$best_net eq ""} {
            puts [format "Clock tree: port register %s stays %.1f ps from the mean, no closer leaf near it" $pin_name $offset]
            incr left
            continue
        }
        $iterm disconnect
        $iterm connect $best_net
        puts [format "Clock tree: port register %s moved from %.1f to about %.1f ps from the mean" $pin_name $offset $best_offset]
        incr moved
    }
    puts "Clock tree: moved $moved port registers, $left left where they were"
}

# Hang late SRAMs one level higher
# The SRAM buffer's load and wire still leave an SRAM 40 to 80 ps behind
# the mean at the slow corner. One over 15 ps behind has its buffer moved up
# to the net above, and back where that lands it farther from the mean.
proc raise_late_srams {} {
    global sram_clock_pins clock_mean tree_buffers
    set sram_aim 15.0
    set raised {}
    dict for {inst pins} $sram_clock_pins {
        set pin_name [$inst getName]/[[[lindex $pins 0 0] getMTerm] getName]
        lassign [sink_arrival $pin_name ss] clock early late
        set offset [expr {($early + $late) / 2 - [dict get $clock_mean $clock]}]
        if {$offset <= $sram_aim} {
            continue
        }
        set sram_driver [[[[lindex $pins 0 0] getNet] getFirstOutput] getInst]
        foreach iterm [$sram_driver getITerms] {
            if {[$iterm isInputSignal]} {
                set buffer_input $iterm
            }
        }
        set parent_net [$buffer_input getNet]
        set parent_driver [[$parent_net getFirstOutput] getInst]
        if {[[$parent_driver getMaster] getName] ni $tree_buffers} {
            continue
        }
        foreach iterm [$parent_driver getITerms] {
            if {[$iterm isInputSignal]} {
                $buffer_input disconnect
                $buffer_input connect [$iterm getNet]
            }
        }
        lappend raised [list $inst $pin_name $buffer_input $parent_net $offset]
    }
    estimate_parasitics -placement
    set kept 0
    foreach entry $raised {
        lassign $entry inst pin_name buffer_input parent_net offset
        lassign [sink_arrival $pin_name ss] clock early late
        set new_offset [expr {($early + $late) / 2 - [dict get $clock_mean $clock]}]
        if {abs($new_offset) < abs($offset)} {
            puts [format "Clock tree: %s raised one level, from %+.1f to %+.1f ps of the mean" [$inst getName] $offset $new_offset]
            incr kept
        } else {
            $buffer_input disconnect
            $buffer_input connect $parent_net
        }
    }
    puts "Clock tree: raised $kept of [llength $raised] late SRAMs"
}

# Even out port registers and SRAMs
# SRAMs may rise two levels. On the full netlist this brought them within
# about 25 ps of the mean and halved the hold buffers of the tree's repair.
measure_leaves
even_port_registers
raise_late_srams
raise_late_srams

# Keep the SRAM clock buffers as they stand
# Timing repair would otherwise resize them for area, and one SRAM was seen
# to fall 50 ps behind the mean so.
set sram_buffer_names {}
dict for {inst pins} $sram_clock_pins {
    lappend sram_buffer_names [[[[[lindex $pins 0 0] getNet] getFirstOutput] getInst] getName]
}
set_dont_touch [get_cells $sram_buffer_names]

# Count port budgets from the trees
# The SDC reads the mean arrival at the registers once the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $report_dir/cts_latency_before_repair.txt
write_stage_timing clock_tree_unrepaired $report_dir/cts_timing_before_repair.txt

# Repair setup at the slow corner and hold at the fast one
# The margins are the flow's for the clock tree stage, the setup margin taken
# to whole ps. The hold margin covers the change from estimates to extraction;
# the SRAM inputs' 50 ps hold is in their Liberty and is repaired like any other.
set setup_margin [expr {round([stage_setup_margin clock_tree core_clk])}]
set hold_margin [stage_hold_margin clock_tree]
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# Even out the port registers again
# Repair may resize and move tree buffers, which shifts the leaves. A moved
# register can miss hold by a few picoseconds, so hold is repaired again.
estimate_parasitics -placement
measure_leaves
even_port_registers
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

# Repair setup once more, keeping the hold buffers
# Hold repair takes setup slack down to zero where it must, and on the record
# SRAMs' write data a hold buffer after the allocator's first fit took the
# worst path from 88 ps to 57 ps, under the stage margin.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
detailed_placement
check_placement

# Report and save the stage
estimate_parasitics -placement
write_stage_timing clock_tree $report_dir/cts_timing.txt
report_clock_latency > $report_dir/cts_latency.txt
write_clock_arrivals $report_dir/cts_clock_arrivals.tsv $stage_corners
write_db $result_dir/cts.odb
write_def $result_dir/cts.def
