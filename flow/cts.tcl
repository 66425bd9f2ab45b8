# Clock tree

set design_input $::env(BUILD_DIR)/place/$::env(DESIGN).odb
source [file join [file dirname [info script]] setup.tcl]
set out_dir $build_dir/cts
file mkdir $out_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the clock gates
if {$clock_gate_cell ne ""} {
  set gate_master [[ord::get_db] findMaster $clock_gate_cell]
  set resized 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [string match ICG* [$master getName]] && $master ne $gate_master} {
      $inst swapMaster $gate_master
      incr resized
    }
  }
  detailed_placement
  puts "cts: $resized clock gates sized to $clock_gate_cell"
}

# Take the SRAM clock pins off the tree
# The SRAMs are hung on the register tree afterwards, because the tree builder
# would give them a macro tree of their own, clocked well ahead of the flops.
set sram_clocks {}
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  set inst [sta::sta_to_db_inst $cell]
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set neighbors {}
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[string match SDFH* [$master getName]] && [[$load getMTerm] getName] eq "CLK"} {
      lappend neighbors [$load getInst]
    }
  }
  lappend sram_clocks [list $cell $net $neighbors]
  $iterm disconnect
}

# Build the trees
# Clock wires are estimated as M5, which has 38% of the resistance that the
# platform assumes for them.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable {*}$::env(CTS_ARGS)
repair_clock_nets
set_propagated_clock [all_clocks]

# Hang each SRAM one level above the leaf of its nearest flop
# Give each SRAM a buffer of its own beside that leaf's buffer, because its
# clock pin loads a leaf like 40 flops and made the flops of that leaf late.
foreach entry $sram_clocks {
  lassign $entry cell net neighbors
  set inst [sta::sta_to_db_inst $cell]
  set pin [$inst findITerm clk]
  set target $net
  set location {}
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
    set leaf_driver [[[$best findITerm CLK] getNet] getFirstOutput]
    set target [[[$leaf_driver getInst] findITerm A] getNet]
    lassign [[$leaf_driver getInst] getLocation] lx ly
    set location [list -location [list [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}]]]
  }
  $pin connect $target
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins -of_objects $cell -filter "lib_pin_name == clk"] \
    {*}$location -buffer_name sram_clock -net_name sram_clock
  puts "cts: [get_full_name $cell] clocked from [$target getName] through a buffer"
}

# Size up clock buffers behind slow clock pins
# The tree builder sizes its buffers on M5 wire. In the first 1.7 layout it hung the fill gate alone on a BUFx2 leaf
# 62 um away, whose clock pin then had 72.6 ps of slew at SS after routing, against the limit of 60 ps. Each clock
# buffer that drives a flop or gate clock pin over the target at the slow corner takes the next size up, until none
# does. Clock gates and the SRAMs' own limits are left alone.
if {[info exists clock_slew_target]} {
  set resized 0
  foreach round $clock_slew_sizes {
    estimate_parasitics -placement
    set upsized {}
    foreach pin [get_pins -hierarchical -filter "is_clock"] {
      if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        continue
      }
      if {[get_property $pin slew_max_rise] <= $clock_slew_target} {
        continue
      }
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      set index [lsearch -exact $clock_slew_sizes [[[$driver getInst] getMaster] getName]]
      if {$index >= 0 && $index + 1 < [llength $clock_slew_sizes]} {
        dict set upsized [$driver getInst] [lindex $clock_slew_sizes [expr {$index + 1}]]
      }
    }
    if {![dict size $upsized]} {
      break
    }
    dict for {inst master} $upsized {
      puts "cts: [$inst getName] sized from [[$inst getMaster] getName] to $master for clock pin slew"
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr resized
    }
  }
  detailed_placement
  puts "cts: $resized clock buffers sized up for a clock pin slew of at most $clock_slew_target ps"
}

# Clock the det_ready capture registers after the mean arrival
# Move these registers to branches of their own that land about 18 ps after
# the mean at the slow corner. det_ready is timed from a register taken late to
# its capture registers taken early, and the derates on the insertion delay
# cost that path about 35 ps.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set slow_corner [lindex $corners 0]
set ready_target [expr {[mean_clock_arrival clk $slow_corner] + $ready_clock_offset}]

# Midway between the early and late clock arrival at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Hang pins on a chain of buffers from a net, and undo it
proc build_branch {pins net cells} {
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  set loads $pins
  set added {}
  foreach cell [lreverse $cells] {
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name ready_clock -net_name ready_clock
    set buffer [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
    lappend added [$buffer getInst]
    set loads [get_pins [[$buffer getInst] getName]/A]
  }
  return $added
}
proc remove_branch {pins net added} {
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $added {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Group the capture registers by leaf
set ready_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -of_objects [get_fanout -from [get_ports det_ready] -endpoints_only]] -filter "is_clock"] {
  dict lappend ready_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
}

# Leave them on their leaves when the branches are turned off
# READY_CLOCK_BRANCHES=0 builds the tree without these branches, for trials of the post-route ECO.
if {!$::env(READY_CLOCK_BRANCHES)} {
  puts "cts: det_ready capture registers left on their leaves"
  set ready_clock_pins {}
}

# Try each branch under the leaf's input and keep the nearest to the aim
dict for {leaf pins} $ready_clock_pins {
  set leaf_driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
  set branch [[[$leaf_driver getInst] findITerm A] getNet]
  set best {}
  set best_miss 0
  foreach cells $ready_clock_branches {
    set added [build_branch $pins $branch $cells]
    estimate_parasitics -placement
    set miss [expr {abs([clock_arrival [lindex $pins 0] $slow_corner] - $ready_target)}]
    remove_branch $pins $branch $added
    if {$best eq {} || $miss < $best_miss} {
      set best $cells
      set best_miss $miss
    }
  }
  build_branch $pins $branch $best
  puts [format "cts: %d det_ready capture registers of %s on a branch of %s through %s, %.1f ps from the aim" \
    [llength $pins] $leaf [$branch getName] $best $best_miss]
}

# Remove leaf buffers that the branches left without a load
# A leaf whose every register captures det_ready keeps its buffer, which then drives only its own wire.
if {[info exists remove_empty_leaves] && $remove_empty_leaves} {
  dict for {leaf pins} $ready_clock_pins {
    set net [[ord::get_db_block] findNet $leaf]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    puts "cts: removed [[$driver getInst] getName], whose leaf $leaf kept no register"
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# Read the constraints again on the finished tree
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
foreach corner $corners {
  puts [format "cts: mean clk arrival %.1f ps at %s" [mean_clock_arrival clk $corner] $corner]
}

# Free scan_en for repair
# The functional constraints hold it at 0, which would leave the short flop to
# flop hops of the scan chains without hold repair.
unset_case_analysis [get_ports scan_en]
report_clock_skew > $out_dir/skew.rpt

# Repair setup and hold at both corners
# REPAIR_AFTER_TREE=0 leaves it out here and in routing, for trials of the post-route ECO.
if {$::env(REPAIR_AFTER_TREE)} {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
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
