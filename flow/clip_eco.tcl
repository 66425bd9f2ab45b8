# CLIP functional ECO

set start_time [clock seconds]
set design_input $::env(ECO_START)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clip_settings.tcl]
set out_dir $build_dir/route
file mkdir $out_dir
set db [ord::get_db]
set block [ord::get_db_block]

# Find the 1.0 registers by their RTL names
# The database keeps the brackets of a name escaped, as the netlist reader gives them.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
    dict set registers [string map {\\ {}} $base] $inst
  }
}
proc register_inst {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "clip: no register $name in the start database"
  }
  return [dict get $registers $name]
}

# Read the ECO netlist
# It is a flat netlist of one instance a statement with named pins, as synthesis writes it.
proc read_netlist {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  set cells {}
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {![regexp {^(\w+) (\\\S+|\w+) ?\((.*)\)$} $statement -> master name body]} {
      continue
    }
    if {$master in {module input output wire assign}} {
      continue
    }
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      dict set pins $pin $net
    }
    lappend cells [list $master [string trimleft $name "\\"] $pins]
  }
  return $cells
}
set logic_cells [read_netlist $::env(CLIP_LOGIC)]
puts "clip: [llength $logic_cells] cells in $::env(CLIP_LOGIC)"

# Map the logic's ports to nets of the block
# Register inputs take the QN net of their 1.0 register. A next state keeps the net that 1.0 computes,
# and the register's D pin moves to the logic's output.
set port_nets {}
foreach {port register} $clip_register_inputs {
  set net [[[register_inst $register] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "clip: register $register has no QN net"
  }
  dict set port_nets $port $net
}
set changed_registers {}
foreach {input output register} $clip_next_states {
  set d_pin [[register_inst $register] findITerm D]
  dict set port_nets $input [$d_pin getNet]
  set net [odb::dbNet_create $block [db_name $output]]
  $d_pin disconnect
  $d_pin connect $net
  dict set port_nets $output $net
  lappend changed_registers $register
}

# Remove the fill
remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# Create the cells
# Flops are made scan flops at once, with the enable of their nearest neighbor and the scan input left to
# the stitch below. Clock pins are joined once the cells are placed.
set new_cells {}
set new_flops {}
set flop_clocks {}
foreach cell $logic_cells {
  lassign $cell master_name name pins
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    set master_name SDFHx${size}_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "clip: no master $master_name"
  }
  if {[string match {u_*} $name]} {
    set inst_name [db_name $name]
  } else {
    set inst_name clip_eco[string trimright $name _]
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_cells $inst
  dict for {pin net_name} $pins {
    if {$pin eq "CLK"} {
      dict set flop_clocks $inst $net_name
      continue
    }
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } else {
      set db_name clip_eco[string trimright $net_name _]
      set net [$block findNet $db_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $db_name]
      }
    }
    [$inst findITerm $pin] connect $net
  }
  if {[string match SDFH* $master_name]} {
    lappend new_flops $inst
  }
}
global_connect
puts "clip: [llength $new_cells] cells created, [llength $new_flops] of them flops"

# Nearest 1.0 flop among a group
proc nearest_flop {x y flops} {
  set best {}
  set best_distance {}
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# Centers of the 1.0 pins of a net
proc fixed_center {net} {
  global fixed new_lookup
  if {![dict exists $fixed $net]} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $new_lookup $inst]} {
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    dict set fixed $net [list $sum_x $sum_y $count]
  }
  return [dict get $fixed $net]
}

# Move each new cell to the mean of its net centers
# A net center counts the pins of 1.0 cells where they stand and the new cells at their aims, so a few
# rounds settle the new cells between their sources and loads. Clock nets weigh more, to keep new flops
# close to the leaf that clocks them.
proc place_rounds {cells rounds} {
  global places new_lookup clip_clock_weight
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      set total_x 0.0
      set total_y 0.0
      set weights 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {SE SI}} {
          continue
        }
        lassign [fixed_center $net] sum_x sum_y count
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst ne $inst && [dict exists $new_lookup $other_inst]} {
            lassign [dict get $places $other_inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
          }
        }
        if {$count == 0} {
          continue
        }
        set weight [expr {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK" ? $clip_clock_weight : 1}]
        set total_x [expr {$total_x + $weight * double($sum_x) / $count}]
        set total_y [expr {$total_y + $weight * double($sum_y) / $count}]
        incr weights $weight
      }
      if {$weights > 0} {
        dict set places $inst [list [expr {int($total_x / $weights)}] [expr {int($total_y / $weights)}]]
      }
    }
  }
}

# Place the new cells by their data nets
set new_lookup {}
foreach inst $new_cells {
  dict set new_lookup $inst 1
}
set core [$block getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set fixed {}
set places {}
foreach inst $new_cells {
  dict set places $inst $center
}
place_rounds $new_cells 30

# Clock each new flop from the leaf net of its nearest neighbor on the same clock and gate
set neighbor_flops {}
foreach {clock pattern} $clip_clock_neighbors {
  set flops {}
  dict for {name inst} $registers {
    if {[string match $pattern $name]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "clip: no 1.0 register matches $pattern"
  }
  dict set neighbor_flops $clock $flops
}
foreach inst $new_flops {
  set neighbor [nearest_flop {*}[dict get $places $inst] [dict get $neighbor_flops [dict get $flop_clocks $inst]]]
  [$inst findITerm CLK] connect [[$neighbor findITerm CLK] getNet]
}

# Settle the cells again with the clocks joined
place_rounds $new_cells 30
foreach inst $new_cells {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every 1.0 cell locked
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_lookup $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $new_cells {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  lassign [$inst getLocation] new_x new_y
  set moved [expr {max($moved, abs($new_x + [$master getWidth] / 2 - $x) + abs($new_y + [$master getHeight] / 2 - $y))}]
}
puts [format "clip: new cells placed, the farthest %.1f um from its aim" [expr {$moved / 1000.0}]]

# Report each flop's distance to its clock leaf driver, and take the scan enable of its nearest neighbor
foreach inst $new_flops {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  puts [format "clip: %s on clock net %s, %.1f um from its driver" [$inst getName] [$net getName] \
    [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]]
  set neighbor [nearest_flop $x $y [dict get $neighbor_flops [dict get $flop_clocks $inst]]]
  [$inst findITerm SE] connect [[$neighbor findITerm SE] getNet]
}

# Follow a scan link from a net to the next scan input or scan output
# Hold and port buffers can sit on a link, so the search goes through buffers and inverters. It gives the
# pins of the path, from the one on the net to the scan input or the port, and the next flop.
proc scan_path {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list [list $bterm] {}]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list [list $iterm] [$iterm getInst]]
    }
  }
  if {$depth >= 16} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set found [scan_path $output [expr {$depth + 1}]]
    if {$found ne {}} {
      lassign $found pins next
      return [list [linsert $pins 0 $iterm] $next]
    }
  }
  return {}
}

# Trace the 1.0 scan chains from their inputs
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {[set found [scan_path $net]] ne {} && [lindex $found 1] ne {}} {
    set inst [lindex $found 1]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $members] == 0 || $found eq {}} {
    error "clip: scan chain $chain does not reach its output"
  }
  lappend chains $members
  puts "clip: chain $chain traced, [llength $members] flops"
}

# Stitch each new flop into the nearest clk chain that is still short
# The chains of clk stay within one flop of each other, as the 1.0 stitch left them, so a flop may go to the
# next chain over when the nearest one is full.
set clk_chains [lrange $chains 0 [expr {$scan_chains - 2}]]
set total [llength $new_flops]
foreach members $clk_chains {
  incr total [llength $members]
}
set fast_chains [llength $clk_chains]
set longest [expr {($total + $fast_chains - 1) / $fast_chains}]
set shortest [expr {$total / $fast_chains}]
set long_chains [expr {$total - $shortest * $fast_chains}]
set lengths [lmap members $clk_chains { llength $members }]
set added [lrepeat $fast_chains 0]
set remaining [llength $new_flops]
set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $new_flops]
foreach inst $by_x {
  lassign [$inst getLocation] x y
  set options {}
  for {set chain 0} {$chain < $fast_chains} {incr chain} {
    set neighbor [nearest_flop $x $y [lindex $clk_chains $chain]]
    lassign [$neighbor getLocation] neighbor_x neighbor_y
    lappend options [list [expr {abs($neighbor_x - $x) + abs($neighbor_y - $y)}] $chain $neighbor]
  }
  set chosen {}
  foreach option [lsort -integer -index 0 $options] {
    lassign $option distance chain neighbor
    set length [lindex $lengths $chain]
    if {$length >= $longest} {
      continue
    }

    # Keep enough flops for the chains still below the shortest length, and no more long chains than fit
    set needed 0
    set long 0
    for {set other 0} {$other < $fast_chains} {incr other} {
      set other_length [expr {[lindex $lengths $other] + ($other == $chain)}]
      incr needed [expr {max(0, $shortest - $other_length)}]
      incr long [expr {$other_length == $longest}]
    }
    if {$needed <= $remaining - 1 && $long <= $long_chains} {
      set chosen $option
      break
    }
  }
  if {$chosen eq {}} {
    error "clip: no chain can take [$inst getName]"
  }
  lassign $chosen distance chain neighbor

  # Insert the flop after its neighbor
  # The link's buffers move behind the new flop when they serve the link alone. Where a buffer also drives
  # logic, only the scan input or the port at the end of the link moves.
  set link [[$neighbor findITerm QN] getNet]
  lassign [scan_path $link] pins next
  set own [[$inst findITerm QN] getNet]
  set moved [lindex $pins 0]
  foreach pin [lrange $pins 0 end-1] {
    set output [[[$pin getInst] findITerm Y] getNet]
    if {[llength [$output getITerms]] + [llength [$output getBTerms]] > 2} {
      set moved [lindex $pins end]
    }
  }
  [$inst findITerm SI] connect $link
  $moved disconnect
  $moved connect $own
  set members [lindex $clk_chains $chain]
  set position [lsearch -exact $members $neighbor]
  lset clk_chains $chain [linsert $members [expr {$position + 1}] $inst]
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  lset added $chain [expr {[lindex $added $chain] + 1}]
  incr remaining -1
  puts [format "clip: %s joins chain %d after %s, %.1f um away" [$inst getName] $chain [$neighbor getName] \
    [expr {$distance / 1000.0}]]
}
set chains [concat $clk_chains [lrange $chains end end]]
set report [open $out_dir/scan_chains.txt w]
puts $report "chain\tlength\tadded"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [expr {$chain < $fast_chains ? [lindex $added $chain] : 0}]
  puts $report "$chain\t[llength [lindex $chains $chain]]\t$count"
  puts "clip: chain $chain has [llength [lindex $chains $chain]] flops, $count new"
}
close $report

# Route the touched nets again
# Every net on a new cell is touched: the logic's own nets, the 1.0 registers' outputs that feed it, the next
# states that it takes over, the clock leaf nets, the scan enable nets and the scan links.
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts [format "clip: %d cells added, %d registers rewired, %d nets routed again" \
  [expr {[llength [$block getInsts]] - $cells_before}] [llength $changed_registers] [dict size $touched]]

# Write
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v

# Fail on what the router left
set failed 0
if {[file size $out_dir/drc.rpt] > 0} {
  puts "clip: FAIL the router left violations, see $out_dir/drc.rpt"
  set failed 1
}
puts "clip: stage took [expr {[clock seconds] - $start_time}] s"
exit $failed
