# Hand-off views of one corner

set design_input $::env(BUILD_DIR)/final/$::env(DESIGN).odb
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)
set out_dir $build_dir/views
file mkdir $out_dir
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Drop the ports' driving cells
# A model written with them counts the driver into every arc, which hides hold
# at the top.
set_drive 0 [all_inputs]

# Extract and time the routed block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${design}_$corner.spef
read_spef $out_dir/${design}_$corner.spef
report_checks -path_delay min_max -group_path_count 3 > $out_dir/timing_$corner.rpt
puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Write the timing model
write_timing_model -corner $corner -library_name ${design}_$corner $out_dir/${design}_$corner.lib

# Write the abstract, netlist and constraints once
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  write_verilog $out_dir/$design.v
  write_sdc $out_dir/$design.sdc
}
