# Workload power

source [file join [file dirname [info script]] clock_trace.tcl]
source flow/settings.tcl

set def_file $::env(CHECK_DEF)
set activity_dir $::env(CHECK_ACTIVITY)
set out_dir $::env(CHECK_OUT)
set workloads {full one idle}
set ratio_limits {one 60.0 idle 15.0}
set gated_limit 90.0
set annotated_limit 95.0
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "power: FAIL $message"
}

foreach path [concat $def_file flow/spare_settings.tcl [lmap workload $workloads {file join $activity_dir $workload.saif}]] {
  if {![file readable $path]} {
    puts "power: FAIL cannot read $path"
    exit 1
  }
}
source flow/spare_settings.tcl
suppress_message ORD 2011
suppress_message STA 1212

# Read the layout at the typical corner
puts "power: reading $def_file"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs TT] {
  read_liberty $lib
}
read_def $def_file
read_sdc constraints/itic_func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Parasitics
# A routed layout is extracted. A placed one gets estimates from its placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "power: extracting parasitics of the routed layout"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  puts "power: estimating parasitics from the placement"
  estimate_parasitics -placement
}

# Spares in use
# A spare is in use once one of its outputs drives logic or a port, and is then
# counted with the block. Tie cells stay with the spares.
set used_spares [dict create]
foreach inst [$block getInsts] {
  set spare [spare_name [$inst getName]]
  if {![llength $spare] || [lindex $spare 1] eq $spare_tie_type} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [reaches_logic [$iterm getNet]]} {
      dict set used_spares [$inst getName] [[$inst getMaster] getName]
    }
  }
}
puts "power: [dict size $used_spares] spares in use[expr {[dict size $used_spares] ? ": [join [dict keys $used_spares] {, }]" : ""}]"

# Share of flops behind clock gates
# Unused spare flops have their clock tied off and are counted apart. The scan
# check holds them to the cell and ties of the mix.
set flops 0
set gated 0
set untraced 0
set spare_flops 0
set used_spare_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_flop $master_name]} {
    continue
  }
  if {[llength [spare_name [$inst getName]]]} {
    if {![dict exists $used_spares [$inst getName]]} {
      incr spare_flops
      continue
    }
    incr used_spare_flops
  }
  incr flops
  lassign [clock_source [$inst findITerm CLK]] port detail
  if {$port eq ""} {
    incr untraced
    if {$untraced <= 5} {
      puts "power: flop [$inst getName]: $detail"
    }
  } elseif {$detail > 0} {
    incr gated
  }
}
if {$flops == 0 || $untraced > 0} {
  fail "$untraced of $flops flops have a clock that cannot be traced to a port"
}
set gated_share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]

# Pin activity from net activity
# The simulator records nets, while the timer reads activity on cell and port pins,
# so each net's record is copied to every pin on it. Only brackets are escaped in
# the names written, because the SAIF reader keeps a backslash before a dot as part
# of the name and then misses every flat name that has a dot.
proc saif_name {name} {
  return [regsub -all {([\[\]])} [string map {\\ ""} $name] {\\\1}]
}
set master_of [dict create]
proc pin_activity {source_file target_file} {
  global block master_of
  set handle [open $source_file]
  set text [read $handle]
  close $handle
  if {![regexp {\(DURATION (\d+)\)} $text -> duration] || ![regexp {\(TIMESCALE ([^)]+)\)} $text -> timescale]} {
    return -code error "no duration or timescale in $source_file"
  }
  set records [dict create]
  set depth 0
  foreach line [split $text "\n"] {
    if {[regexp {^\(INSTANCE } $line]} {
      incr depth
    } elseif {$depth == 2 && [regexp {^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$} $line -> name values]} {
      dict set records [string map {\\ ""} $name] $values
    }
  }
  set nets 0
  set found 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr nets
    if {[dict exists $records [string map {\\ ""} [$net getName]]]} {
      incr found
    }
  }
  set pins 0
  set handle [open $target_file w]
  puts $handle "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )"
  puts $handle "(TIMESCALE $timescale)\n(DURATION $duration)\n(INSTANCE itic_tb\n(INSTANCE dut"

  # Write the ports as nets of the top
  set entries {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [string map {\\ ""} [$net getName]]
    if {[dict exists $records $name]} {
      lappend entries "([saif_name [$bterm getName]] [dict get $records $name])"
      incr pins
    }
  }
  if {[llength $entries] > 0} {
    puts $handle "(NET [join $entries])"
  }

  # Write the cell pins
  foreach inst [$block getInsts] {
    dict set master_of [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName]
    set entries {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set name [string map {\\ ""} [$net getName]]
      if {[dict exists $records $name]} {
        lappend entries "([saif_name [[$iterm getMTerm] getName]] [dict get $records $name])"
        incr pins
      }
    }
    if {[llength $entries] > 0} {
      puts $handle "(INSTANCE [saif_name [$inst getName]] (NET [join $entries]))"
    }
  }
  puts $handle ")\n)\n)"
  close $handle
  return [list $nets $found $pins]
}

# Count the unread pins by cell and pin
proc report_unread {workload report_file} {
  global master_of
  report_activity_annotation -report_unannotated > $report_file
  set handle [open $report_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set counts [dict create]
  set examples [dict create]
  foreach line [lrange $lines [expr {[lsearch $lines "Unannotated pins:"] + 1}] end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set slash [string last / $name]
    if {$slash < 0} {
      set key port
    } else {
      set inst [string range $name 0 [expr {$slash - 1}]]
      set master [expr {[dict exists $master_of $inst] ? [dict get $master_of $inst] : "unknown"}]
      set key $master/[string range $name [expr {$slash + 1}] end]
    }
    dict incr counts $key
    if {![dict exists $examples $key]} {
      dict set examples $key $name
    }
  }
  foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 19] {
    puts [format "power: %s unread %6d %s (such as %s)" $workload $count $key [dict get $examples $key]]
  }
}

# Unused spare cells, ties included
set spare_cells {}
set other_cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[llength [spare_name $name]] && ![dict exists $used_spares $name]} {
    lappend spare_cells $cell
  } else {
    lappend other_cells $cell
  }
}
puts "power: [llength $spare_cells] unused spare cells of [expr {[llength $spare_cells] + [llength $other_cells]}]"

# Total power of a group of cells, in W
proc group_power {cells} {
  set sum 0.0
  foreach cell $cells {
    set sum [expr {$sum + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  return $sum
}

# Power of each workload
set power [dict create]
file mkdir $out_dir
foreach workload $workloads {
  lassign [pin_activity $activity_dir/$workload.saif $out_dir/$workload.pins.saif] nets found pins
  set net_share [expr {100.0 * $found / $nets}]
  puts [format "power: %s activity covers %d of %d nets (%.1f%%), %d pins" $workload $found $nets $net_share $pins]
  if {$net_share < $annotated_limit} {
    fail [format "%s activity covers %.1f%% of the nets, at least %.0f%% needed" $workload $net_share $annotated_limit]
  }
  read_saif -scope itic_tb/dut $out_dir/$workload.pins.saif
  report_activity_annotation > $out_dir/$workload.annotation.rpt
  set handle [open $out_dir/$workload.annotation.rpt]
  set annotation [read $handle]
  close $handle
  if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    fail "$workload: no annotation counts in $out_dir/$workload.annotation.rpt"
    set unannotated 1
  }
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} {
    set annotated 0
  }
  set pin_share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  puts [format "power: %s activity read for %d pins, %.1f%% of all" $workload $annotated $pin_share]
  if {$annotated < $pins} {
    fail [format "%s activity was written for %d pins and read for %d" $workload $pins $annotated]
  }
  if {$pin_share < $annotated_limit} {
    fail [format "%s activity annotates %.1f%% of the pins, at least %.0f%% needed" $workload $pin_share $annotated_limit]
    report_unread $workload $out_dir/$workload.unannotated.rpt
  }
  report_power > $out_dir/$workload.power.rpt
  lassign [sta::design_power [sta::cmd_scene]] \
      total_internal total_switching total_leakage total \
      seq_internal seq_switching seq_leakage sequential \
      comb_internal comb_switching comb_leakage combinational \
      clock_internal clock_switching clock_leakage clock \
      macro_internal macro_switching macro_leakage macro
  set cell_mw [expr {1000.0 * ($sequential + $combinational + $clock)}]
  dict set power $workload $cell_mw
  puts [format "power: %s standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), SRAMs %.3f mW" \
      $workload $cell_mw [expr {1000.0 * $sequential}] [expr {1000.0 * $combinational}] [expr {1000.0 * $clock}] \
      [expr {1000.0 * $macro}]]

  # Split off the spare cells
  # The two groups must add up to the design total, SRAMs included, or the split is wrong.
  set spare_mw [expr {1000.0 * [group_power $spare_cells]}]
  set other_mw [expr {1000.0 * [group_power $other_cells]}]
  set total_mw [expr {1000.0 * $total}]
  if {abs($spare_mw + $other_mw - $total_mw) > 1e-4 * $total_mw} {
    fail [format "%s unused spare cells %.4f mW and other cells %.4f mW do not add up to the total %.4f mW" \
        $workload $spare_mw $other_mw $total_mw]
  }
  puts [format "power: %s unused spare cells %.5f mW, %.3f%% of the standard cells and %.3f%% of the total %.3f mW" \
      $workload $spare_mw [expr {$cell_mw > 0.0 ? 100.0 * $spare_mw / $cell_mw : 0.0}] \
      [expr {$total_mw > 0.0 ? 100.0 * $spare_mw / $total_mw : 0.0}] $total_mw]
}

# Ratios against full load
set full_mw [dict get $power full]
if {$full_mw <= 0.0} {
  fail "full load power is zero"
  exit 1
}
foreach {workload limit} $ratio_limits {
  set ratio [expr {100.0 * [dict get $power $workload] / $full_mw}]
  set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "power: %s %s %.3f mW is %.1f%% of full load %.3f mW (at most %.0f%%)" $verdict $workload \
      [dict get $power $workload] $ratio $full_mw $limit]
}
# Judge full load against a release's own limit, where it has one
if {[info exists ::env(POWER_FULL_LIMIT_MW)] && $::env(POWER_FULL_LIMIT_MW) ne ""} {
  set full_limit $::env(POWER_FULL_LIMIT_MW)
  set verdict [expr {$full_mw <= $full_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "power: %s full load %.3f mW (at most %.2f mW)" $verdict $full_mw $full_limit]
}
set verdict [expr {$gated_share >= $gated_limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr failures
}
puts [format "power: %s %d of %d flops behind clock gates, %.1f%% (at least %.0f%%)" $verdict $gated $flops $gated_share $gated_limit]
puts "power: $spare_flops unused spare flops, with their clock tied off, are not counted"
if {$used_spare_flops > 0} {
  puts "power: $used_spare_flops spare flops in use are counted with the block"
}

if {$failures > 0} {
  puts "power: FAIL $failures problems"
  exit 1
}
puts "power: PASS"
