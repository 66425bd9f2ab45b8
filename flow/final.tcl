# Fill and final views

set design_input $::env(BUILD_DIR)/eco/$::env(DESIGN).odb
source [file join [file dirname [info script]] setup.tcl]
set out_dir $build_dir/final
file mkdir $out_dir
set block [ord::get_db_block]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
