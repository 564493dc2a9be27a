# Floorplan of the wgd block

source $::env(TECH_DIR)/tech.tcl
set result_dir $::env(PNR_DIR)

# Read the kit and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design wgd

# Sum the cell and macro area
# Each flip-flop counts at the area of its scan twin, because the placement
# stage swaps every one of them before the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        continue
    }
    set twin_name [regsub {^DFF([HL])QN(x[0-9]+)_} [$master getName] {SDF\1\2_}]
    set twin [$db findMaster $twin_name]
    if {$twin != "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Fix the core at the outline that the specification derives
# The outline was derived once from the synthesized netlist at 53% and
# aspect 1.6, and is now fixed for chip integration, so a later netlist
# only changes the utilization printed below.
set site_width 0.054
set row_height 0.270
set row_count 615
set site_count 4920
set core_height [expr {$row_count * $row_height}]
set core_width [expr {$site_count * $site_width}]

# Leave a margin between core and die for the pins
# 2.16 um is a whole number of rows and of M4 tracks, so macros that sit
# on the core's edge also sit on the M4 grid with their pins.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $place_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um (%d rows of %d sites), aspect %.3f" \
    $core_width $core_height $row_count $site_count [expr {$core_width / $core_height}]]
puts [format "Floorplan: die %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make routing tracks on M1 to M7
# M2 follows the cells' pin rows: seven tracks in each 0.27 um row.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# Collect the ports of each interface
proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Place a list of pins along one edge
# Pins sit on the die edge, spread over a span of the edge in list order,
# each on its layer's track grid.
proc place_pin_span {names edge layer start end} {
    global die_width die_height
    set pitch 0.048
    set offset 0.012
    set count [llength $names]
    set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list 0 $along]; set size {0.4 0.024} }
            east  { set location [list $die_width $along]; set size {0.4 0.024} }
            south { set location [list $along 0]; set size {0.024 0.4} }
            north { set location [list $along $die_height]; set size {0.024 0.4} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Place the packet port on the west edge
# Data bits run from south to north in bit order, low half beside the low
# packet SRAM and high half beside the high one, with the handshake between.
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set middle [expr {$die_height / 2}]
set packet_data [ports_matching pkt_data*]
set packet_control [concat [ports_matching pkt_valid] [ports_matching pkt_queue*] [ports_matching pkt_last] \
    [ports_matching pkt_ready] [ports_matching pkt_credit*]]
place_pin_span [lrange $packet_data 0 63] west M4 [expr {$core_bottom + 1.0}] [expr {$middle - 8.0}]
place_pin_span $packet_control west M4 [expr {$middle - 6.0}] [expr {$middle + 6.0}]
place_pin_span [lrange $packet_data 64 end] west M4 [expr {$middle + 8.0}] [expr {$core_top - 1.0}]

# Place the launch and completion ports on the east edge
# The in-flight SRAMs fill the north-east and south-east corners of the
# core, so the completion lanes enter just inside them.
set inflight_height 0.0
foreach inst [$block getInsts] {
    if {[regexp {(^|[./])u_retire[./]u_inflight_0[./]} [$inst getName]]} {
        set inflight_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    }
}
if {$inflight_height == 0.0} {
    error "Floorplan: no in-flight SRAM found under u_retire.u_inflight_0"
}
set lane0_top [expr {$core_top - $inflight_height - 4.0}]
set lane1_bottom [expr {$core_bottom + $inflight_height + 4.0}]
set lane0 [concat [ports_matching cmp0_*] [ports_matching {cmp_credit\[0\]}]]
set lane1 [concat [ports_matching cmp1_*] [ports_matching {cmp_credit\[1\]}]]
place_pin_span [lreverse $lane0] east M4 [expr {$lane0_top - 0.288 * [llength $lane0]}] $lane0_top
place_pin_span $lane1 east M4 $lane1_bottom [expr {$lane1_bottom + 0.288 * [llength $lane1]}]
set launch [concat [ports_matching launch_valid] [ports_matching launch_ready] [ports_matching launch_data*]]
set launch_span [expr {0.288 * [llength $launch]}]
place_pin_span $launch east M4 [expr {$middle - $launch_span / 2}] [expr {$middle + $launch_span / 2}]

# Place the register port on the north edge
set register [concat [ports_matching reg_clk] [ports_matching reg_rst_n] [ports_matching reg_req] \
    [ports_matching reg_write] [ports_matching reg_ack] [ports_matching reg_addr*] \
    [ports_matching reg_wdata*] [ports_matching reg_rdata*]]
set center [expr {$die_width / 2}]
set register_span [expr {0.576 * [llength $register]}]
place_pin_span $register north M5 [expr {$center - $register_span / 2}] [expr {$center + $register_span / 2}]

# Place clock, reset and test ports on the south edge
# The clock enters at the middle of the edge. Scan input and output of
# each chain sit side by side, the chains spread from west to east.
place_pin_span [ports_matching core_clk] south M5 $center $center
place_pin_span [concat [ports_matching core_rst_n] [ports_matching scan_mode] [ports_matching scan_en]] \
    south M5 [expr {$center + 2.0}] [expr {$center + 3.0}]
set scan_pins {}
foreach scan_in [ports_matching {scan_in*}] {
    lappend scan_pins $scan_in [regsub {scan_in} $scan_in scan_out]
}
place_pin_span $scan_pins south M5 [expr {$margin + 4.0}] [expr {$margin + $core_width - 4.0}]

# Check that every port has a place
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "Floorplan: port [$bterm getName] has no pin"
    }
}

write_db $result_dir/floorplan.odb
write_def $result_dir/floorplan.def
