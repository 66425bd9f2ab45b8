# Hand-off views of one corner

# Read the constraints without the ports' driving cells
# The command is turned off before any constraints are read, because a driving
# cell can count into every arc of the model and hide hold at the top, and
# set_drive cannot take one back.
proc set_driving_cell {args} {}

set design_input $::env(BUILD_DIR)/final/$::env(DESIGN).odb
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)
set out_dir $build_dir/views
file mkdir $out_dir

# Extract the routed block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${design}_$corner.spef
read_spef $out_dir/${design}_$corner.spef

# Count the port budgets from the mean clock arrival
# The SPEF is read again because a load set after it is timed without wires.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $out_dir/${design}_$corner.spef

# Time the model's arcs as the sign-off does
# The hook holds the layout tool's own timer settings. Without it the tool can
# count inputs of a gate that carry one signal as switching together, and the
# model's hold checks then come out several ps above the sign-off's.
source $::env(VIEWS_TIMER_HOOK)

# Write the timing model
write_timing_model -corner $corner -library_name ${design}_$corner $out_dir/${design}_$corner.lib

# Write the abstract and the netlist once
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  write_verilog $out_dir/$design.v
}
