# Clock tree

set design_input $::env(BUILD_DIR)/place/$::env(DESIGN).odb
source [file join [file dirname [info script]] setup.tcl]
set out_dir $build_dir/cts
file mkdir $out_dir
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# The SRAMs are hung on the register tree afterwards, because the tree builder
# would give them a macro tree of their own, clocked well ahead of the flops.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set neighbors {}
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[string match SDFH* [$master getName]] && [[$load getMTerm] getName] eq "CLK"} {
      lappend neighbors [$load getInst]
    }
  }
  lappend sram_clocks [list $inst $net $neighbors]
  $iterm disconnect
}

# Build the trees
# Clock wires are estimated as M5, which has 38% of the resistance that the
# platform assumes for them.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable
repair_clock_nets
set_propagated_clock [all_clocks]

# Hang each SRAM on the leaf net of its nearest flop of the same clock
foreach entry $sram_clocks {
  lassign $entry inst net neighbors
  set pin [$inst findITerm clk]
  set target $net
  if {[llength $neighbors]} {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance 0
    foreach flop $neighbors {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    set target [[$best findITerm CLK] getNet]
  }
  $pin connect $target
  puts "cts: [$inst getName] clocked from [$target getName]"
}

# Read the constraints again with the tree in place
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Free scan_en for repair
# The functional constraints hold it at 0, which would leave the short flop to
# flop hops of the scan chains without hold repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew > $out_dir/skew.rpt

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/hold.rpt
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_design_area

# Write
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
