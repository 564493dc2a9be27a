# Sensillum-WGD unit netlist or reference

# Read the arguments
if {[llength $argv] < 8} {
    error "usage: gatesyn tools/unit_equiv.tcl netlist|reference TECH_DIR OUT_DIR THREADS EFFORT TOP PARAMETERS RTL_FILES.."
}
lassign $argv mode tech_dir out_dir threads effort top parameters
set rtl_files [lrange $argv 7 end]
if {$mode ni {netlist reference}} {
    error "unit_equiv: mode $mode is neither netlist nor reference"
}
puts "unit_equiv: $mode of $top, parameters {$parameters}, [llength $rtl_files] source files, $threads threads"

# Read the technology set-up of the slow corner
source [file join $tech_dir tech.tcl]
source [file join $tech_dir corner_ss.tcl]
set_thread_count $threads

# Read the design with the parameters of its instance
set read_options [list -top $top]
foreach parameter $parameters {
    lappend read_options -G $parameter
}

# Write the reference with every cell of the corner known, as the design's own reference does
if {$mode eq "reference"} {
    read_liberty $corner_lib_files
    read_liberty $corner_macro_lib_files
    read_slang {*}$read_options {*}$rtl_files
    write_reference -findings [file join $out_dir ref.findings] [file join $out_dir ref.v]
    puts "unit_equiv: wrote [file join $out_dir ref.v]"
    exit 0
}

# Synthesize with the settings of the design's synthesis, less its constraints, which name the top's ports
read_liberty -dont_use $synthesis_dont_use_cells $corner_lib_files
read_liberty $corner_macro_lib_files
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
flow_source $corner_rc_file
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_clock_gating -cells ICGx1_ASAP7_75t_R
read_slang {*}$read_options {*}$rtl_files

# Build the netlist with its inner stages and gating hints
set hints_dir [file join $out_dir hints]
file delete -force $hints_dir
synthesize -effort $effort -stages $hints_dir
write_hints $hints_dir
write_netlist -flat -paths [file join $out_dir net.v]
puts "unit_equiv: wrote [file join $out_dir net.v]"
