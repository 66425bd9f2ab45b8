# Placement

set design_input $::env(BUILD_DIR)/floorplan/$::env(DESIGN).odb
source [file join [file dirname [info script]] setup.tcl]
set out_dir $build_dir/place
file mkdir $out_dir
set block [ord::get_db_block]

# Place globally, timing driven
global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Place the clock gates at their flops
if {$place_gates_at_leaves} {
  source [file join [file dirname [info script]] gate_placement.tcl]
}

# Buffer the ports and repair slew, capacitance and fanout
# This also builds the scan_en tree, which drives every scan flop.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Keep the port buffers as they are
# Hold repair can otherwise turn them into delay cells, whose delay the block's timing model follows poorly.
if {$keep_port_buffers} {
  foreach inst [$block getInsts] {
    if {[regexp {^(input|output)\d+$} [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
repair_design
repair_tie_fanout -separation 1 $tie_low/L
repair_tie_fanout -separation 1 $tie_high/H

# Repair setup on placement estimates
# The clocks are still ideal, so this only takes the long data paths near the
# period before the tree. Hold waits for the tree.
repair_timing -setup

# Legalize
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# Place the spare clusters
# They stand in the gaps of the legal placement, fixed and kept out of every later repair.
if {$place_spares} {
  source [file join [file dirname [info script]] spare_settings.tcl]
  set spare_lock_others 0
  source [file join [file dirname [info script]] spare_clusters.tcl]
  if {$farthest > round($spare_spread * $dbu)} {
    error [format "place: a spare stands %.1f um from its cluster's point, more than %.1f um" \
      [expr {double($farthest) / $dbu}] $spare_spread]
  }
}

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $out_dir/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
puts [format "place: setup WNS %.1f ps, TNS %.1f ps at the slow corner" [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
report_design_area

# Measure utilization
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
puts [format "place: %d cells, utilization %.1f%%" $cells [expr {100.0 * $used * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

# Write
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v

# Write a copy for equivalence without the scan outputs
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $out_dir/${design}_equivalence.v
