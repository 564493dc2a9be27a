# Macro placement of the wgd block

set result_dir $::env(PNR_DIR)
read_db $result_dir/floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the macros by hierarchy
# Each SRAM sits inside its wrapper, so the wrapper's instance path names
# its role whatever the macro inside is called. An allocator's core number
# comes from its instance name or from the index of its generate block.
set record {}
set packet {}
set inflight {}
set other {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {u_alloc_([0-9]+)[./]u_records[./]} $name -> core_index]
            || [regexp {\[([0-9]+)\\?\][./]u_alloc[./]u_records[./]} $name -> core_index]} {
        dict set record $core_index $inst
    } elseif {[regexp {(^|[./])u_frontend[./]u_packet_(low|high)[./]} $name -> - half]} {
        dict set packet $half $inst
    } elseif {[regexp {(^|[./])u_retire[./]u_inflight_([01])[./]} $name -> - lane]} {
        dict set inflight $lane $inst
    } else {
        lappend other $name
    }
}
if {[dict size $record] != 16 || [dict size $packet] != 2 || [dict size $inflight] != 2 || [llength $other] > 0} {
    error "Macros: expected 16 record, 2 packet and 2 in-flight SRAMs, found [dict size $record], [dict size $packet], [dict size $inflight] and others {$other}"
}

# Set the grid and spacing
# x steps on the placement sites. y steps on 2.16 um, which is both a whole
# number of rows and of M4 tracks, so every macro pin lands on an M4 track.
# A pin channel is 14.04 um of rows between two halos, the least row that
# still gets its own taps, and holds the hold buffers of the pins facing it.
set site_width 0.054
set y_step 2.16
set halo_x 0.216
set halo_y 0.54
set channel 14.04
proc snap_x {x} {
    global core_left site_width
    return [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
}
proc top_y {height} {
    global core_top y_step
    return [expr {floor(($core_top - $height) / $y_step + 1e-6) * $y_step}]
}
proc width_of {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}
proc height_of {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Place one macro with its halo
proc place {inst x y orient} {
    global halo_x halo_y
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y] \
        [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y]
    puts [format "Macros: %-34s %-5s at (%8.3f, %8.3f)" [$inst getName] $orient $x $y]
}

# Place the packet SRAMs a pin channel in from the west edge
# Their pins face west, toward the packet port. The write data pins then
# rise in the same bit order as the port's pins, low half in the south.
set packet_x [snap_x [expr {$core_left + $channel + $halo_x}]]
place [dict get $packet low] $packet_x $core_bottom R0
place [dict get $packet high] $packet_x [top_y [height_of [dict get $packet high]]] R0
set packet_right [expr {$packet_x + [width_of [dict get $packet low]]}]

# Place the in-flight SRAMs in the east corners
# Lane 0 serves cores 0 to 7 in the north, lane 1 cores 8 to 15 in the
# south. Their pins face west, toward retirement and the launch pipeline.
set inflight_width [width_of [dict get $inflight 0]]
set inflight_x [snap_x [expr {$core_right - $inflight_width}]]
if {$inflight_x + $inflight_width > $core_right} {
    set inflight_x [expr {$inflight_x - $site_width}]
}

# Lay out one record row from a given west end
# Pairs face each other across a shared pin channel: the even core turned
# with its pins east (MY), the odd core with its pins west (R0). Pairs stand
# back to back, so the field stays compact around the fit engine and no
# short row is left between them. Back-to-back macros stand two halos apart,
# because the 8.36 um width is no whole number of sites and a gap of one site
# fraction breaks the spacing of their edge shapes.
set record_width [width_of [dict get $record 0]]
proc record_row_positions {west} {
    global record_width channel halo_x
    set positions {}
    set x $west
    for {set pair 0} {$pair < 4} {incr pair} {
        lappend positions $x MY
        set x [snap_x [expr {$x + $record_width + 2 * $halo_x + $channel}]]
        lappend positions $x R0
        set x [snap_x [expr {$x + $record_width + 2 * $halo_x}]]
    }
    return [list $positions $x]
}

# Centre the record rows between the packet and in-flight SRAMs
# Space left over goes half west of the rows, where the front end and
# walker meet the allocators, and half east, where it widens the in-flight
# pin channel. A west gap narrower than a channel would leave short rows,
# so then the rows move east, or against the packet SRAMs.
lassign [record_row_positions 0.0] - row_length
set east_limit [expr {$inflight_x - 2 * $halo_x - $channel}]
set spare [expr {$east_limit - $packet_right - $row_length}]
set slot [expr {$channel + 2 * $halo_x + $site_width}]
if {$spare < 0} {
    error [format "Macros: the core is %.2f um too narrow for the record rows" [expr {-$spare}]]
}
if {$spare >= 2 * $slot} {
    set west_gap [expr {$spare / 2}]
} elseif {$spare >= $slot} {
    set west_gap [expr {$spare - $site_width}]
} else {
    set west_gap 0.0
}
lassign [record_row_positions [snap_x [expr {$packet_right + $west_gap}]]] positions row_east
if {$row_east > $east_limit + 1e-6} {
    error [format "Macros: record rows end at %.3f um, past %.3f um" $row_east $east_limit]
}
puts [format "Macros: record rows from %.3f to %.3f um, %.2f um spare" [lindex $positions 0] $row_east $spare]

# Place cores 0 to 7 along the north edge and 8 to 15 along the south
# Each core's allocator then lies between its SRAM and the center line.
set north_y [top_y [height_of [dict get $record 0]]]
for {set index 0} {$index < 8} {incr index} {
    set x [lindex $positions [expr {2 * $index}]]
    set orient [lindex $positions [expr {2 * $index + 1}]]
    place [dict get $record $index] $x $north_y $orient
    place [dict get $record [expr {$index + 8}]] $x $core_bottom $orient
}

place [dict get $inflight 0] $inflight_x [top_y [height_of [dict get $inflight 0]]] R0
place [dict get $inflight 1] $inflight_x $core_bottom R0

# Remove the rows above the north macros
# The y grid leaves up to 2.16 um above a north macro. Cells there would be
# cut off from their logic by the macro below them.
set north_top [ord::microns_to_dbu $core_top]
foreach inst [concat [dict get $packet high] [dict get $inflight 0] [lmap index {0 1 2 3 4 5 6 7} {dict get $record $index}]] {
    set north_top [expr {min($north_top, [[$inst getBBox] yMax])}]
}
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $north_top} {
        odb::dbRow_destroy $row
    }
}

# Reserve the pin channels for buffers
# Soft blockages keep global placement's logic out of the record and
# in-flight pin channels, and let repair put hold and wire buffers there.
proc reserve_channel {x_min y_min x_max y_max} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x_min] [ord::microns_to_dbu $y_min] \
        [ord::microns_to_dbu $x_max] [ord::microns_to_dbu $y_max]]
    $blockage setSoft
}
set record_height [height_of [dict get $record 0]]
for {set pair 0} {$pair < 4} {incr pair} {
    set channel_west [expr {[lindex $positions [expr {4 * $pair}]] + $record_width + $halo_x}]
    set channel_east [expr {[lindex $positions [expr {4 * $pair + 2}]] - $halo_x}]
    reserve_channel $channel_west [expr {$north_y - $halo_y}] $channel_east $core_top
    reserve_channel $channel_west $core_bottom $channel_east [expr {$core_bottom + $record_height + $halo_y}]
}
set inflight_height [height_of [dict get $inflight 0]]
reserve_channel [expr {$inflight_x - $halo_x - $channel}] [expr {[top_y $inflight_height] - $halo_y}] \
    [expr {$inflight_x - $halo_x}] $core_top
reserve_channel [expr {$inflight_x - $halo_x - $channel}] $core_bottom \
    [expr {$inflight_x - $halo_x}] [expr {$core_bottom + $inflight_height + $halo_y}]

# Check that every macro is placed inside the core and overlaps no other
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "Macros: [$inst getName] is not placed inside the core"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "Macros: [$inst getName] overlaps [$other getName]"
        }
    }
    lappend placed $inst
}

write_db $result_dir/macros.odb
write_def $result_dir/macros.def
