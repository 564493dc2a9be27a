# Timing corners of the back end

# Read the cells and macros of each corner in stage_corners
# The first corner named is the one that reports and estimates default to.
define_corners {*}$stage_corners
foreach stage_corner $stage_corners {
    source $::env(TECH_DIR)/corner_$stage_corner.tcl
    foreach lib [concat $corner_lib_files $corner_macro_lib_files] {
        read_liberty -corner $stage_corner $lib
    }
}
