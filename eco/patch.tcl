# Functional ECO on the routed database

source $::env(TECH_DIR)/tech.tcl
set flow_dir $::env(FLOW_DIR)
set result_dir $::env(ECO_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# Read the routed database at the slow and fast corners
set stage_corners {ss ff}
source $flow_dir/corners.tcl
source $flow_dir/reports.tcl
source $flow_dir/fill.tcl
read_db $::env(START_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $corner_rc_file
source $tech_dir/layers.tcl
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]

# Read the edit list
source $::env(EDIT_TCL)
puts "ECO: [llength $eco_cells] cells to add and [llength $eco_sinks] pins to reconnect"

# Note where every cell stands
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# Find the net of a pin, or of a port through its buffer
proc pin_net {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst == "NULL"} {
        error "ECO: no cell $inst_name in the database"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm == "NULL"} {
        error "ECO: no pin $pin_name on $inst_name"
    }
    set net [$iterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "eco1.${inst_name}.$pin_name"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm == "NULL"} {
        error "ECO: no port $name"
    }
    return [$bterm getNet]
}

# Write a name as the database holds the netlist's names, brackets escaped
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Make the nets that the patch adds
set new_nets {}
proc new_net {name} {
    global new_nets
    if {![dict exists $new_nets $name]} {
        set net [[ord::get_db_block] findNet $name]
        if {$net != "NULL"} {
            error "ECO: net $name is already in the database"
        }
        dict set new_nets $name [odb::dbNet_create [ord::get_db_block] [db_name $name]]
    }
    return [dict get $new_nets $name]
}

# Make a tie cell for each constant input
set tie_count 0
proc tie_net {value} {
    global tie_count db
    set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set inst [odb::dbInst_create [ord::get_db_block] $master "eco1.tie_$tie_count"]
    set net [odb::dbNet_create [ord::get_db_block] "eco1.tie_net_$tie_count"]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
    incr tie_count
    return [list $net $inst]
}

# Resolve a reference of the edit list to a net
# Clock references are left for the placement of their flip-flops.
set ties_of {}
proc reference_net {reference owner} {
    global ties_of
    lassign $reference kind value
    switch $kind {
        new {return [new_net $value]}
        pin {return [pin_net {*}$value]}
        port {return [port_net $value]}
        tie {
            lassign [tie_net $value] net inst
            dict lappend ties_of $owner $inst
            return $net
        }
        clock {return "CLOCK"}
    }
    error "ECO: unknown reference $reference"
}

# Add the cells of the patch
# New flip-flops go in as the scan twin of the netlist's flip-flop, as the
# flow's scan swap makes them.
set added_cells {}
set added_flops {}
foreach entry $eco_cells {
    lassign $entry name master_name is_register pins
    if {$is_register} {
        if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavor]} {
            error "ECO: flip-flop $name is a $master_name, which has no scan twin"
        }
        set master_name SDF${edge}${drive}_$flavor
    }
    set master [$db findMaster $master_name]
    if {$master == "NULL"} {
        error "ECO: no cell $master_name"
    }
    if {[$block findInst $name] != "NULL"} {
        error "ECO: cell $name is already in the database"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    foreach {pin reference} $pins {
        set net [reference_net $reference $name]
        if {$net ne "CLOCK"} {
            [$inst findITerm $pin] connect $net
        }
    }
    lappend added_cells $inst
    if {$is_register} {
        lappend added_flops $inst
    }
}

# Reconnect the changed endpoints
set reconnected 0
foreach entry $eco_sinks {
    lassign $entry inst_name pin_name reference
    set inst [$block findInst $inst_name]
    if {$inst == "NULL"} {
        error "ECO: no cell $inst_name in the database"
    }
    set iterm [$inst findITerm $pin_name]
    set net [reference_net $reference $inst_name]
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getName] eq [$net getName]} {
        continue
    }
    $iterm disconnect
    $iterm connect $net
    incr reconnected
}
puts "ECO: added [llength $added_cells] cells ([llength $added_flops] flip-flops) and $tie_count tie cells, reconnected $reconnected pins"

# Remove the logic that nothing reads any more
# A cell goes when none of its outputs has a load; registers, macros,
# clock gates and cells without outputs stay.
proc output_iterms {inst} {
    lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}
}
proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}
set removed {}
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        set outputs [output_iterms $inst]
        if {[llength $outputs] == 0} {
            continue
        }
        set used 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net != "NULL" && [has_loads $net]} {
                set used 1
                break
            }
        }
        if {$used} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [$iterm getNet]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        set sweep 1
    }
}
puts "ECO: removed [llength $removed] cells that nothing reads"

# Place each new cell at the middle of the pins it connects to
# Cells that connect only to other new cells take their places from those,
# so the passes repeat until every new cell has a place.
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc connected_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} {
                continue
            }
            lappend points [pin_point $other]
        }
    }
    return $points
}
set aims {}
set pending [lmap inst [$block getInsts] {expr {[$inst isPlaced] ? [continue] : $inst}}]
for {set pass 0} {$pass < 20 && [llength $pending] > 0} {incr pass} {
    set next {}
    set located {}
    foreach inst $pending {
        set points [connected_points $inst]
        if {[llength $points] == 0} {
            lappend next $inst
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
        lappend located $inst $x $y
    }
    foreach {inst x y} $located {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set aims [$inst getName] [list $x $y]
    }
    set pending $next
}
if {[llength $pending] > 0} {
    error "ECO: [llength $pending] new cells connect to nothing placed, e.g. [[lindex $pending 0] getName]"
}

# Find the input port behind a clock net
# Buffers and inverters are followed through their one input, clock gates
# through CLK.
proc clock_source {net} {
    for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver == "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next == "NULL"} {
            set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            set next [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
        }
        if {$next == "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Name the unit of a cell: its name up to the first dot
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    return [string range $name 0 [string first . $name]]
}

# Collect the core_clk scan flip-flops of 1.0 by unit
set clock_of_net {}
set flops_by_unit {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || $inst in $added_flops} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_of_net [$clock_net getName]]} {
        dict set clock_of_net [$clock_net getName] [clock_source $clock_net]
    }
    if {[dict get $clock_of_net [$clock_net getName]] eq "core_clk"} {
        dict lappend flops_by_unit [unit_of [$inst getName]] $inst
    }
}
set all_flops [concat {*}[dict values $flops_by_unit]]

proc nearest_of {x y candidates} {
    set best "NULL"
    set best_distance 0
    foreach other $candidates {
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best == "NULL" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

proc unit_flops {name} {
    global flops_by_unit all_flops
    set unit [unit_of $name]
    return [expr {[dict exists $flops_by_unit $unit] ? [dict get $flops_by_unit $unit] : $all_flops}]
}

# Trace the scan chains of 1.0 from their inputs
# Each stage's scan input is found from the net before it, through the
# buffers that hold repair put on the shift paths.
proc next_scan_input {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 40 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                set outputs [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
                if {[llength [$inst getITerms]] <= 4 && [llength $outputs] == 1 && [[$inst getMaster] getName] ne ""
                    && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [[lindex $outputs 0] getNet] != "NULL"} {
                    lappend next [[lindex $outputs 0] getNet]
                }
            }
        }
        set nets $next
    }
    return "NULL"
}
set chain_of {}
set chain_length {}
for {set chain 0} {$chain < 17} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {[set flop [next_scan_input $net]] != "NULL"} {
        dict set chain_of [$flop getName] $chain
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    dict set chain_length $chain $length
}
puts "ECO: 1.0 scan chains of [join [dict values $chain_length] {, }] flip-flops"

# Stitch each new flip-flop into a core chain ahead of a neighbour
# The neighbour is the nearest core_clk flip-flop of the same unit whose chain
# has not yet taken its share of the new flip-flops, so the 16 core chains
# grow alike and stay balanced.
set core_chains 16
set share [expr {([llength $added_flops] + $core_chains - 1) / $core_chains}]
set chain_added {}
proc chain_neighbour {inst candidates} {
    global chain_of chain_added share
    lassign [$inst getLocation] x y
    set ranked {}
    foreach other $candidates {
        lassign [$other getLocation] ox oy
        lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
    }
    foreach entry [lsort -integer -index 0 $ranked] {
        set other [lindex $entry 1]
        if {![dict exists $chain_of [$other getName]]} {
            continue
        }
        set chain [dict get $chain_of [$other getName]]
        if {$chain < 16 && (![dict exists $chain_added $chain] || [dict get $chain_added $chain] < $share)} {
            dict incr chain_added $chain
            return $other
        }
    }
    return "NULL"
}
foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $added_flops] {
    set neighbour [chain_neighbour $inst [unit_flops [$inst getName]]]
    if {$neighbour == "NULL"} {
        set neighbour [chain_neighbour $inst $all_flops]
    }
    if {$neighbour == "NULL"} {
        error "ECO: no core chain has room for [$inst getName]"
    }
    set chain_net [[$neighbour findITerm SI] getNet]
    [$inst findITerm SI] connect $chain_net
    set output [[$inst findITerm QN] getNet]
    [$neighbour findITerm SI] disconnect
    [$neighbour findITerm SI] connect $output
}
puts "ECO: new flip-flops by core chain: [join [lmap chain [lsort -integer [dict keys $chain_added]] {dict get $chain_added $chain}] {, }]"

# Give the new flip-flops leaves of their own on the clock tree
# Each unit's new flip-flops are split by place into groups of at most 16.
# A group's leaf buffer is driven from the same net as the leaf of the
# earliest clocked of the five ungated flip-flops of 1.0 nearest the group,
# so that it sits at the same depth of the tree. Hung on existing leaves instead, the 512 sinks slowed them and widened
# the skew.
set leaf_size 16
set new_leaves {}
set flops_of_unit {}
foreach inst $added_flops {
    dict lappend flops_of_unit [unit_of [$inst getName]] $inst
}
# Read the slow corner's clock arrivals of 1.0, to take the earliest leaf nearby
set arrival_of {}
set stream [open $::env(START_ARRIVALS)]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] clock corner pin kind early late
    if {$clock eq "core_clk" && $corner eq "ss" && $kind eq "register"} {
        dict set arrival_of [string range $pin 0 [string last / $pin]-1] [expr {($early + $late) / 2.0}]
    }
}
close $stream
if {[dict size $arrival_of] == 0} {
    error "ECO: no core_clk arrivals at SS in $::env(START_ARRIVALS)"
}

# Take the earliest clocked of the five flip-flops nearest a point
proc earliest_near {x y candidates} {
    global arrival_of
    set ranked {}
    foreach other $candidates {
        lassign [$other getLocation] ox oy
        lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
    }
    set best "NULL"
    set best_arrival 0
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 4] {
        set other [lindex $entry 1]
        set name [string map {\\ ""} [$other getName]]
        if {![dict exists $arrival_of $name]} {
            continue
        }
        if {$best == "NULL" || [dict get $arrival_of $name] < $best_arrival} {
            set best $other
            set best_arrival [dict get $arrival_of $name]
        }
    }
    if {$best == "NULL"} {
        error "ECO: none of the flip-flops nearest ($x, $y) has a clock arrival in the start's report"
    }
    return $best
}

# The new leaves are one size up from the tree's usual leaf, since they reach
# their groups from the edge of the unit's leaves
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_L]
set enable_master [$db findMaster BUFx4f_ASAP7_75t_R]

proc leaf_driver {flop} {
    lindex [lmap iterm [[[$flop findITerm CLK] getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0
}
proc ungated_flops {unit} {
    lmap flop [unit_flops $unit] {expr {[string match BUF* [[[[leaf_driver $flop] getInst] getMaster] getName]] ? $flop : [continue]}}
}
set leaf_count 0
dict for {unit flops} $flops_of_unit {
    set points [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[$inst getLocation]}]]
    set groups [expr {([llength $points] + $leaf_size - 1) / $leaf_size}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $points [expr {$group * $leaf_size}] [expr {($group + 1) * $leaf_size - 1}]]
        set x [expr {round([tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / double([llength $members]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $members {lindex $point 2}]] / double([llength $members]))}]
        set neighbour [earliest_near $x $y [ungated_flops $unit]]
        set leaf_driver [leaf_driver $neighbour]
        set leaf_buffer [$leaf_driver getInst]
        set leaf_input [lindex [lmap iterm [$leaf_buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set buffer [odb::dbInst_create $block $leaf_master "eco1.clock_leaf_$leaf_count"]
        set net [odb::dbNet_create $block "eco1.clock_leaf_net_$leaf_count"]
        $net setSigType CLOCK
        [$buffer findITerm [[$leaf_input getMTerm] getName]] connect [$leaf_input getNet]
        [$buffer findITerm [[$leaf_driver getMTerm] getName]] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach point $members {
            [[lindex $point 0] findITerm CLK] connect $net
        }
        lappend new_leaves $buffer

        # Give the group a scan enable buffer of its own on the same plan
        # It hangs on the enable net of the nearest flip-flop of 1.0, whose
        # eight loads then gain only this one.
        set enable_source [[[nearest_of $x $y [unit_flops $unit]] findITerm SE] getNet]
        set enable_buffer [odb::dbInst_create $block $enable_master "eco1.scan_en_buffer_$leaf_count"]
        set enable_net [odb::dbNet_create $block "eco1.scan_en_net_$leaf_count"]
        [$enable_buffer findITerm A] connect $enable_source
        [$enable_buffer findITerm Y] connect $enable_net
        $enable_buffer setLocation $x $y
        $enable_buffer setPlacementStatus PLACED
        foreach point $members {
            [[lindex $point 0] findITerm SE] connect $enable_net
        }
        lappend new_leaves $enable_buffer
        incr leaf_count
    }
}
puts "ECO: [llength $added_flops] flip-flops in the scan chains, on $leaf_count new clock leaves and as many scan enable buffers"

# Buffer and size the patch before routing
# Its cones come from an unplaced netlist and hang on the registers' own
# outputs, so wide decodes start from one pin with hundreds of loads. Every
# cell of 1.0 is held as it is, so that repair buffers the new loads and sizes
# only the patch, and timing repair then sizes and buffers the patch alone.
# The new clock leaves and scan enable buffers are held too, so that repair
# does not take them out as buffers it can do without.
# The patch is timed on placement estimates with the clock tree built, as at
# the flow's clock tree stage, so it aims at that stage's margin. The flow's
# timing ECO repairs again on extracted wires once routed.
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || $inst in $new_leaves} {
        $inst setDoNotTouch 1
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set patch_net 0
    foreach iterm [$net getITerms] {
        if {![dict exists $before [[$iterm getInst] getName]]} {
            set patch_net 1
            break
        }
    }
    if {!$patch_net} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set added_names [lmap inst $added_cells {$inst getName}]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin [stage_setup_margin clock_tree core_clk] -skip_pin_swap
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
set added_cells [lmap name $added_names {expr {[set inst [$block findInst $name]] == "NULL" ? [continue] : $inst}}]
set repair_cells [expr {[llength [$block getInsts]] - [dict size $before] + [llength $removed] - [llength $added_cells]
    - [llength $new_leaves] - $tie_count}]
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "ECO: repair before routing added $repair_cells buffers and resized $resized cells of 1.0"

# Legalize the new cells alone
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement

# Report how far the new cells moved from their aims
set moved_far 0
foreach inst $added_cells {
    lassign [dict get $aims [$inst getName]] x y
    lassign [$inst getLocation] px py
    if {abs($px - $x) + abs($py - $y) > 20000} {
        incr moved_far
    }
}
puts "ECO: $moved_far new cells were legalized more than 20 um from their aims"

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
foreach entry $eco_sinks {
    lassign $entry inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {$net == "NULL"} {
        error "ECO: $inst_name/$pin_name is not connected"
    }
    dict set touched [$net getName] $net
}
foreach inst [concat $added_flops $new_leaves] {
    foreach pin {A CLK SE SI} {
        if {[$inst findITerm $pin] == "NULL"} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net == "NULL"} {
            error "ECO: [$inst getName]/$pin is not connected"
        }
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets to route again"

# Save the patched placement for timing before routing
write_db $result_dir/patch_placed.odb

# Route the changed nets
global_route -end_incremental
repair_antennas
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
fill_rows

# Save the design as the flow's final stage, for its timing ECO
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells $filler_cells $result_dir/final.v

# Write the figures of the patch
set stream [open $report_dir/patch_figures.txt w]
puts $stream "cells_added [llength $added_cells]"
puts $stream "flip_flops_added [llength $added_flops]"
puts $stream "tie_cells_added $tie_count"
puts $stream "repair_cells_added $repair_cells"
puts $stream "cells_removed [llength $removed]"
puts $stream "pins_reconnected $reconnected"
puts $stream "nets_rerouted [dict size $touched]"
close $stream
set stream [open $report_dir/patch_removed.txt w]
puts $stream [join $removed "\n"]
close $stream
puts "ECO: [count_markers $report_dir/route_drc.rpt] violations left by the router"
