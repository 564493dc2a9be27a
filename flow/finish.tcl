# Fill and final database of the wgd block

source $::env(TECH_DIR)/tech.tcl
set flow_dir [file dirname [info script]]
set result_dir $::env(PNR_DIR)
read_db $result_dir/route.odb

# Fill every row
source $flow_dir/fill.tcl
fill_rows

# Save the final database, DEF and netlist
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells $filler_cells $result_dir/final.v

# Stream the GDS
source $flow_dir/stream.tcl
stream_gds $result_dir/final.def $result_dir/final.gds
