# GDS stream of the wgd block

# Stream a DEF to GDS with the kit's cell layouts in KLayout
# The SRAM macros have no layout in the kit and stay empty, as black boxes
# for DRC and LVS. Pins and labels go to the layers of the kit's layer map.
proc stream_gds {def_file gds_file} {
    global tech_lef cell_lefs macro_lefs cell_gds_files flow_dir
    set kit_dir [file dirname [file dirname $tech_lef]]
    set klayout [expr {[info exists ::env(KLAYOUT)] ? $::env(KLAYOUT) : "klayout"}]
    puts "Stream: $def_file to $gds_file"
    exec $klayout -zz \
        -rd tech_file=$kit_dir/KLayout/asap7.lyt \
        -rd lef_files=[join [concat $tech_lef $cell_lefs $macro_lefs]] \
        -rd gds_files=[join $cell_gds_files] \
        -rd def_file=$def_file \
        -rd out_file=$gds_file \
        -rd top=wgd \
        -rd allow_empty=fake.* \
        -r $flow_dir/gds_merge.py >@ stdout 2>@ stderr
}
