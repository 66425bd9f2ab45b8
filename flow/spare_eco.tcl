# Spare cell ECO

set start_time [clock seconds]
set design_input $::env(ECO_START)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]
set out_dir $build_dir/route
file mkdir $out_dir
set block [ord::get_db_block]

# Remove the fill
remove_fillers
set cells_before [llength [$block getInsts]]

# Start the incremental global route before the netlist changes
global_route -start_incremental

# Place the clusters and tie their inputs
set spare_lock_others 1
source [file join [file dirname [info script]] spare_clusters.tcl]

# Route the tie nets
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts [format "spare: %d cells added, %d tie nets routed" [expr {[llength [$block getInsts]] - $cells_before}] \
  [dict size $tie_nets]]

# Write
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v

# Fail on a cluster spread beyond what the grid leaves of the reach, or on what the router left
set failed 0
if {$farthest > round($spare_spread * $dbu)} {
  puts [format "spare: FAIL a spare stands %.1f um from its cluster's point, more than %.1f um" \
    [expr {double($farthest) / $dbu}] $spare_spread]
  set failed 1
}
if {[file size $out_dir/drc.rpt] > 0} {
  puts "spare: FAIL the router left violations, see $out_dir/drc.rpt"
  set failed 1
}
puts "spare: stage took [expr {[clock seconds] - $start_time}] s"
exit $failed
