# Spare cell tiles

# Insert the planned tiles, locked like the taps
# Gates and ties are dont_touch so that no repair step sizes, removes or uses
# them. Flip-flops and the clock gate are not, because the tree builder stops on
# a dont_touch clock sink.
set db [ord::get_db]
set block [ord::get_db_block]

# Find the root net of the core clock
set clock_port [$block findBTerm core_clk]
if {$clock_port == "NULL" || [$clock_port getNet] == "NULL"} {
    error "Spares: no core_clk net"
}
set clock_net [$clock_port getNet]

# Read the plan and create the cells
set channel [open $::env(SPARE_PLAN)]
set lines [split [read $channel] "\n"]
close $channel
set tiles {}
set count 0
foreach line $lines {
    if {[string match "#*" $line] || [string trim $line] == ""} {
        continue
    }
    if {[llength $line] != 5 || ![regexp {^spare_([0-9]+)_([0-9]+)_([a-z]+)([0-9]+)$} [lindex $line 0] -> site row kind index]} {
        error "Spares: unread line in the plan: $line"
    }
    lassign $line name master_name x y orient
    set master [$db findMaster $master_name]
    if {$master == "NULL"} {
        error "Spares: no master $master_name"
    }
    if {[$block findInst $name] != "NULL"} {
        error "Spares: $name exists already"
    }
    if {![dict exists {N R0 FS MX S R180 FN MY} $orient]} {
        error "Spares: $name has orientation $orient, which no row has"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus LOCKED
    dict lappend tiles "${site}_$row" [list $kind $inst]
    incr count
}

# Find the first level of the scan enable tree
# Once the chains are stitched, each clock gate's test enable joins the
# nearest of these buffers. Before, it stays open for the scan step to join.
set scan_enable_buffers {}
foreach inst [$block getInsts] {
    if {[string match scan_en_buffer_0_* [$inst getName]]} {
        lappend scan_enable_buffers $inst
    }
}
proc nearest_scan_enable {inst} {
    global scan_enable_buffers
    lassign [$inst getLocation] x y
    set best "NULL"
    foreach buffer $scan_enable_buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    return [[$best findITerm Y] getNet]
}

# Tie every input of a tile to its own tie-low net
# A change then frees one input by cutting one wire. The clock pins join
# core_clk, so that the tree takes them as sinks at the nearest leaf.
set kinds {}
dict for {tile cells} $tiles {
    set low [odb::dbNet_create $block "spare_${tile}_low"]
    $low setSigType SIGNAL
    foreach cell $cells {
        lassign $cell kind inst
        dict incr kinds $kind
        switch -- $kind {
            tielo {
                [$inst findITerm L] connect $low
                $inst setDoNotTouch 1
            }
            tiehi {
                $inst setDoNotTouch 1
            }
            dff {
                [$inst findITerm D] connect $low
                [$inst findITerm CLK] connect $clock_net
            }
            icg {
                [$inst findITerm ENA] connect $low
                [$inst findITerm CLK] connect $clock_net
                if {[llength $scan_enable_buffers] > 0} {
                    [$inst findITerm SE] connect [nearest_scan_enable $inst]
                }
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                $inst setDoNotTouch 1
            }
        }
    }
    $low setDoNotTouch 1
}
global_connect

# Count the cells by kind
set summary {}
dict for {kind number} $kinds {
    lappend summary "$number $kind"
}
puts "Spares: $count cells in [dict size $tiles] tiles: [join $summary {, }]"
