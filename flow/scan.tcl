# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]

# Find the output pin that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Find the one input pin of a buffer or inverter
proc single_input {inst} {
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# Trace a clock net back to its port
# Clock gates are followed through CLK, buffers and inverters through
# their one input.
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver == "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next == "NULL"} {
            set next [single_input $inst]
        }
        if {$next == "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Find the flop that drives a net through buffers and inverters
proc source_flop {net} {
    for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver == "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set input [single_input $inst]
        if {$input == "NULL"} {
            return "NULL"
        }
        set net [$input getNet]
    }
    return "NULL"
}

# Sort the scan flops by clock domain
set flops {core_clk {} reg_clk {}}
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        error "Scan: spare [$inst getName] is a scan flip-flop"
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $port]} {
        error "Scan: [$inst getName] is clocked from '$port', not core_clk or reg_clk"
    }
    dict lappend flops $port $inst
    dict set domain_of [$inst getName] $port
}

# Mark the first stage of each synchronizer
# A flop whose data comes straight from a flop of the other clock is the
# first stage of a synchronizer. No chain may end on one, because its
# output would then reach a scan port unsynchronized. The source may be a
# flop that is not scanned, such as a reset synchronizer's last stage, so
# its clock is traced from its own clock pin.
set first_stages {}
dict for {port instances} $flops {
    foreach inst $instances {
        set source [source_flop [[$inst findITerm D] getNet]]
        if {$source == "NULL"} {
            continue
        }
        if {[dict exists $domain_of [$source getName]]} {
            set source_port [dict get $domain_of [$source getName]]
        } else {
            set source_clock [$source findITerm CLK]
            if {$source_clock == "NULL"} {
                continue
            }
            set source_port [clock_port [$source_clock getNet]]
        }
        if {$source_port != "" && $source_port != $port} {
            dict set first_stages [$inst getName] 1
        }
    }
}
puts "Scan: [llength [dict get $flops core_clk]] core_clk and [llength [dict get $flops reg_clk]] reg_clk flops, [dict size $first_stages] synchronizer first stages"

# Order one chain's flops
# The chain climbs the west half of its slice from the south edge and comes
# back down the east half, so it starts and ends beside its scan ports.
# Falling-edge flops go first, so each shift moves data exactly one stage.
proc order_chain {instances} {
    global first_stages
    set points {}
    foreach inst $instances {
        lassign [$inst getLocation] x y
        lappend points [list $inst $x $y]
    }
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set west [lsort -integer -increasing -index 2 [lrange $points 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $points $half end]]
    set ordered [lmap point [concat $west $east] {lindex $point 0}]
    set falling [lmap inst $ordered {expr {[string match SDFL* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    set rising [lmap inst $ordered {expr {[string match SDFL* [[$inst getMaster] getName]] ? [continue] : $inst}}]
    set ordered [concat $falling $rising]
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [[lindex $ordered $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "Scan: a chain holds only synchronizer first stages"
    }
    set last [lindex $ordered $index]
    return [concat [lreplace $ordered $index $index] [list $last]]
}

# Split the core_clk flops into balanced slices from west to east
# Chains 0 to 15 shift in the core domain, chain 16 in the register domain.
set core_chains 16
set core_points [lsort -integer -index 1 [lmap inst [dict get $flops core_clk] {list $inst [lindex [$inst getLocation] 0]}]]
set total [llength $core_points]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [order_chain [lmap point [lrange $core_points $first $last] {lindex $point 0}]]
}
lappend chains [order_chain [dict get $flops reg_clk]]

# Get the net of a port, making one if it has none
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm == "NULL"} {
        error "Scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out
# The netlist drives each scan output with a constant, through a port
# buffer or straight from a tie cell. The chain's last flop takes over the
# port buffer's input, or a new buffer where there is none.
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set chain 0
foreach instances $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $instances {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous == "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }
    set output_net [port_net "scan_out\[$chain\]"]
    set driver [net_driver $output_net]
    set input "NULL"
    if {$driver != "NULL"} {
        set input [single_input [$driver getInst]]
        if {$input == "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
            set input "NULL"
        }
    }
    if {$input == "NULL"} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        lassign [[lindex $instances end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $output_net
        set input [$buffer findITerm A]
    }
    $input disconnect
    $input connect $previous
    puts [format "Scan: chain %2d, %s, %4d flops, ends on %s" $chain \
        [dict get $domain_of [[lindex $instances 0] getName]] [llength $instances] [[lindex $instances end] getName]]
    incr chain
}

# Collect the scan enable loads
# Every scan flop's SE joins scan_en, and so does the test enable of every
# clock gate that the netlist leaves open or tied low, as synthesis does
# with the gates it infers. A gate held on by a tie high stays as it is.
set scan_enable [port_net scan_en]
set loads {}
set held_on 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
        lappend loads [$inst findITerm SE]
    } elseif {[string match ICG* $master_name]} {
        set test_enable [$inst findITerm SE]
        set net [$test_enable getNet]
        set driver [expr {$net == "NULL" ? "NULL" : [net_driver $net]}]
        if {$net == "NULL" || ($driver != "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]])} {
            lappend loads $test_enable
        } elseif {$driver != "NULL" && [string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
            incr held_on
        }
    }
}
foreach iterm $loads {
    $iterm disconnect
}
puts "Scan: [llength $loads] scan enable loads, $held_on clock gates held on"

# Build the scan enable buffer tree
# Loads are split into groups of at most 24 by location, each group driven
# by a buffer at its centre; the buffers are grouped the same way, level by
# level, until few enough remain for the port to drive. Buffers above the
# first level drive long wires across the block, so they are stronger and
# drive at most 8 each, which keeps their slew within the library's limit.
set fanout 24
set level 0
set upper_master [$db findMaster BUFx12f_ASAP7_75t_R]
proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
while {[llength $loads] > $fanout} {
    if {$level > 0} {
        set fanout 8
        set buffer_master $upper_master
    }
    set points [lsort -integer -index 1 [lmap iterm $loads {concat [list $iterm] [iterm_location $iterm]}]]
    set group_count [expr {([llength $points] + $fanout - 1) / $fanout}]
    set column_count [expr {int(ceil(sqrt($group_count)))}]
    set column_size [expr {$column_count * $fanout}]
    set next_loads {}
    set index 0
    for {set start 0} {$start < [llength $points]} {incr start $column_size} {
        set column [lsort -integer -index 2 [lrange $points $start [expr {$start + $column_size - 1}]]]
        for {set first 0} {$first < [llength $column]} {incr first $fanout} {
            set group [lrange $column $first [expr {$first + $fanout - 1}]]
            set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
            set name "scan_en_buffer_${level}_$index"
            set buffer [odb::dbInst_create $block $buffer_master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
            [$buffer findITerm Y] connect $net
            foreach point $group {
                [lindex $point 0] connect $net
            }
            lappend next_loads [$buffer findITerm A]
            incr index
        }
    }
    puts "Scan: scan_en level $level, $index buffers"
    set loads $next_loads
    incr level
}
foreach iterm $loads {
    $iterm connect $scan_enable
}

# Remove tie cells left without loads
# The spare tiles' tie cells stay: a change takes its constants from them.
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
        if {$net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net != "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}
