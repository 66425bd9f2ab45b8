# Post-route ECO

set start_time [clock seconds]
set design_input $::env(BUILD_DIR)/route/$::env(DESIGN).odb
source [file join [file dirname [info script]] setup.tcl]
set out_dir $build_dir/eco
file mkdir $out_dir
set block [ord::get_db_block]
set ::clock_tree_built 1

# Give each mode a scene at each corner
# The setup's corners become the scenes of the first mode, so only the other modes get scenes defined here.
foreach {mode sdc} $eco_modes {
  set_mode $mode
}
set first_mode [lindex $eco_modes 0]
set scenes {}
foreach {mode sdc} $eco_modes {
  foreach corner $corners {
    if {$mode eq $first_mode} {
      set scene $corner
    } else {
      set scene ${mode}_$corner
      define_scene $scene -mode $mode -liberty [corner_libs [dict get $corner_lib_names $corner]]
    }
    lappend scenes [list $mode $corner $scene]
  }
}
set_mode $first_mode
define_process_corner -ext_model_index 0 X

# Extract, time every scene and count the violations
# The constraints are read after the parasitics, because the port delays take their reference register
# from the clock arrivals.
proc time_layout {stage} {
  global platform_dir out_dir design scenes eco_modes
  set spef $out_dir/${design}_$stage.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach entry $scenes {
    read_spef -corner [lindex $entry 2] $spef
  }
  foreach {mode sdc} $eco_modes {
    read_sdc -mode $mode [file join [file dirname $::env(SDC_FILE)] $sdc]
  }

  file delete $out_dir/setup_$stage.rpt $out_dir/hold_$stage.rpt
  foreach entry $scenes {
    lassign $entry mode corner scene
    foreach {check side} {setup max hold min} {
      set report $out_dir/${check}_$stage.rpt
      set channel [open $report a]
      puts $channel "Mode $mode, corner $corner\n"
      close $channel
      report_checks -path_delay $side -scenes $scene -group_path_count 5 -format full_clock_expanded >> $report
    }
    set scene_object [sta::find_scene $scene]
    puts [format "eco: %s, %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $mode $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene_object max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene_object max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene_object min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene_object min]}]]
  }
  set counts [dict create setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min]]

  # Free scan_en for the electrical limits and for repair
  # The case analysis of either mode hides its net from the slew and capacitance checks, which the sign-off
  # applies to it all the same. The functional mode keeps it free until the constraints are read again.
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_$stage.rpt
  dict set counts slew [sta::max_slew_violation_count]
  dict set counts capacitance [sta::max_capacitance_violation_count]
  puts [format "eco: %s: %d setup and %d hold endpoints fail, %d slew and %d capacitance violations" $stage \
    {*}[dict values $counts]]
  return $counts
}

# Master and location of a cell
proc cell_place {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# Master and location of every cell
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [cell_place $inst]
  }
  return $places
}

# Pins of every signal net
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Give the stage time and exit
proc finish {status} {
  global start_time
  puts "eco: stage took [expr {[clock seconds] - $start_time}] s"
  exit $status
}

# Time the routed layout
set before [time_layout before]

# Setup slack under the margin, which counts as failing
proc setup_short {} {
  global eco_setup_margin
  expr {1e12 * [sta::worst_slack_cmd max] < $eco_setup_margin}
}

# Copy the database through when nothing fails
# The copies get the time of this run, or make would take the stage for stale.
if {[tcl::mathop::+ {*}[dict values $before]] == 0 && ![setup_short]} {
  foreach extension {odb def v} {
    file copy -force $build_dir/route/$design.$extension $out_dir/$design.$extension
    file mtime $out_dir/$design.$extension [clock seconds]
  }
  puts "eco: nothing to fix, the routed database is copied through unchanged"
  finish 0
}

# Stop where a metal-only change would need a repair
# Sizing and buffering change cells, so the change itself must be remade from the spares.
if {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY)} {
  puts "eco: FAIL the metal-only change leaves violations, and a repair would change cells"
  finish 1
}

# Note the cells and nets as routed
set cells_before [cell_places $block]
set pins_before [net_pins $block]
global_route -start_incremental

# Repair slew and capacitance
if {[dict get $before slew] || [dict get $before capacitance]} {
  repair_design
}

# Size the cells of the failing setup paths
# Pin swaps, gate copies and buffer removal are left out, so that the change stays small and the logic
# stays as routed.
set repair_options [list -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal]
if {[setup_short]} {
  repair_timing -setup {*}$repair_options -skip_buffering
}

# Buffer where sizing was not enough
if {[setup_short]} {
  repair_timing -setup {*}$repair_options
}

# Repair hold
# A margin pads every hold path that the repair finds under it, so that resized cells do not leave hold short.
if {[sta::endpoint_violation_count min] || $eco_hold_margin > 0} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# Legalize the new and changed cells alone
# Every cell that kept its master and place is locked for the legalizer, so that the wires around it hold.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [cell_place $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the cells that are new, resized or moved
set changed_cells {}
set counts [dict create added 0 resized 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict incr counts added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    dict incr counts resized
  } elseif {[dict get $cells_before $name] ne [cell_place $inst]} {
    dict incr counts moved
  } else {
    continue
  }
  lappend changed_cells $inst
}

# Find the nets whose pins changed or moved
set touched {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set removed [expr {[dict size $cells_before] - [llength [$block getInsts]] + [dict get $counts added]}]
puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets to route again" {*}[dict values $counts] \
  $removed [dict size $touched]]

# Destroy their wires and route them again
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Time the repaired layout
set after [time_layout after]

# Write
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v

# Fail on what is left
# The router leaves its report empty when no violation remains.
set failed 0
if {[file size $out_dir/drc.rpt] > 0} {
  puts "eco: FAIL the router left violations, see $out_dir/drc.rpt"
  set failed 1
}
dict for {kind count} $after {
  if {$count} {
    puts "eco: FAIL $count $kind violations remain after the repair"
    set failed 1
  }
}
finish $failed
