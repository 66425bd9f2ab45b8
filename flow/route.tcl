# Routing

set design_input $::env(BUILD_DIR)/cts/$::env(DESIGN).odb
source [file join [file dirname [info script]] setup.tcl]
set out_dir $build_dir/route
file mkdir $out_dir
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Free scan_en for repair
# The functional constraints hold it at 0, which would leave the short flop to
# flop hops of the scan chains without hold repair.
unset_case_analysis [get_ports scan_en]

# Route globally
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# Repair against global routes
# REPAIR_AFTER_TREE=0 leaves the repair out, as in the clock tree stage.
global_route -start_incremental
estimate_parasitics -global_routing
if {$::env(REPAIR_AFTER_TREE)} {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose
global_route -end_incremental

# Route in detail
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Report
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 > $out_dir/hold.rpt
puts [format "route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Write
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
