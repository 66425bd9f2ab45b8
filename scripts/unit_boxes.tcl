# Unit bounding boxes

source [file join [file dirname [info script]] clock_trace.tcl]
source flow/settings.tcl

set def_file [expr {[info exists ::env(UNIT_DEF)] ? $::env(UNIT_DEF) : "build/final/itic.def"}]
set cells_file [expr {[info exists ::env(UNIT_CELLS)] ? $::env(UNIT_CELLS) : ""}]
set members_file [expr {[info exists ::env(UNIT_MEMBERS)] ? $::env(UNIT_MEMBERS) : ""}]

# Units by register name
# Each pattern matches the instance name with its escapes removed, and the first
# match counts. The lanes and the correlator's two neighbor halves are kept apart
# while cells are assigned and joined for the boxes.
set unit_patterns {
  sample_buffer   {^u_sample_buffer\.}
  neighbor_buffer {^u_neighbor_buffer\.}
  fill            {^u_fill\.}
  window          {^u_window\.}
  coef_bank       {^u_coef_bank\.}
  lane0           {^g_lane\[0\]\.}
  lane1           {^g_lane\[1\]\.}
  lane2           {^g_lane\[2\]\.}
  lane3           {^g_lane\[3\]\.}
  lane4           {^g_lane\[4\]\.}
  lane5           {^g_lane\[5\]\.}
  lane6           {^g_lane\[6\]\.}
  lane7           {^g_lane\[7\]\.}
  correlator0     {^u_correlator\.g_neighbor\[0\]\.}
  correlator1     {^u_correlator\.g_neighbor\[1\]\.}
  correlator      {^u_correlator\.}
  updater         {^u_updater\.}
  output_queue    {^u_output_queue\.}
  apb_bridge      {^u_apb_bridge\.}
  regfile         {^u_regfile\.}
  sequencer       {^u_sequencer\.}
  reset_sync      {^u_\w+_reset(_seen)?_sync\.}
}
set port_register_pattern {^u_output_queue\.(det_data|det_valid|det_last|port_valid)}

# Units in the report, each with the labels that it joins
set report_units {
  sram_columns    {sram_columns}
  sample_buffer   {sample_buffer}
  neighbor_buffer {neighbor_buffer}
  fill            {fill}
  window          {window}
  coef_bank       {coef_bank}
  lanes           {lane0 lane1 lane2 lane3 lane4 lane5 lane6 lane7}
  lane0           {lane0}
  lane1           {lane1}
  lane2           {lane2}
  lane3           {lane3}
  lane4           {lane4}
  lane5           {lane5}
  lane6           {lane6}
  lane7           {lane7}
  correlator      {correlator correlator0 correlator1}
  correlator0     {correlator0}
  correlator1     {correlator1}
  updater         {updater}
  output_queue    {output_queue}
  port_register   {port_register}
  apb_bridge      {apb_bridge}
  regfile         {regfile}
  sequencer       {sequencer}
}

foreach path [list $def_file flow/spare_settings.tcl] {
  if {![file readable $path]} {
    puts "units: FAIL cannot read $path"
    exit 1
  }
}
source flow/spare_settings.tcl

# Read the layout
puts "units: reading $def_file"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Sort the instances
# Taps, fill and decaps belong to no unit. Named cells take their unit from the
# name, and the SRAMs form the columns. Spare cells are kept by cluster, out of
# every unit.
set failures 0
set unplaced 0
array set label {}
array set area {}
array set box {}
array set members {sram_columns {}}
array set sram {}
array set spare {}
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set bbox [$inst getBBox]
  set box($name) [list [expr {[$bbox xMin] / $micron}] [expr {[$bbox yMin] / $micron}] \
    [expr {[$bbox xMax] / $micron}] [expr {[$bbox yMax] / $micron}]]
  set area($name) [expr {[$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
  set spare_of [spare_name $name]
  if {[llength $spare_of]} {
    set spare($name) [lindex $spare_of 0]
    continue
  }
  if {[$master isBlock]} {
    lappend members(sram_columns) $name
    set sram($name) 1
    continue
  }
  set plain [string map {\\ ""} $name]
  foreach {unit pattern} $unit_patterns {
    if {[regexp $pattern $plain]} {
      set label($name) $unit
      break
    }
  }
  if {![info exists label($name)]} {
    lappend free $name
  }
}
if {$unplaced} {
  puts "units: FAIL $unplaced cells are not placed"
  incr failures
}
puts "units: [array size label] cells named by unit, [llength $members(sram_columns)] SRAMs, [llength $free] cells to assign by connection"
set clusters [lsort -unique [lmap name [array names spare] {set spare($name)}]]
puts "units: [array size spare] spare cells in [llength $clusters] clusters"

# Build the connections
# Clock pins, scan inputs and scan enables carry no data, so they are left out.
# A cell that drives a clock pin belongs to the clock tree, and one that drives
# only scan inputs and enables to the scan network.
array set loads {}
array set drivers {}
array set role {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set sources {}
  set sinks {}
  set clock 0
  set scan 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[info exists spare([$inst getName])]} {
      continue
    }
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if {[$iterm isOutputSignal]} {
      lappend sources [$inst getName]
    } elseif {[$mterm getSigType] eq "CLOCK" || ([[$inst getMaster] isBlock] && $pin eq "clk")} {
      set clock 1
    } elseif {$pin in {SI SE}} {
      set scan 1
    } else {
      lappend sinks [$inst getName]
    }
  }
  if {$clock || ($scan && ![llength $sinks])} {
    foreach source $sources {
      set role($source) [expr {$clock ? "clock" : "scan"}]
    }
    continue
  }
  foreach source $sources {
    foreach sink $sinks {
      lappend loads($source) $sink
      lappend drivers($sink) $source
    }
  }
}

# Extend both networks back through the buffers that feed only them
set changed 1
while {$changed} {
  set changed 0
  foreach name $free {
    if {[info exists role($name)] || ![info exists loads($name)]} {
      continue
    }
    set roles {}
    foreach load $loads($name) {
      lappend roles [expr {[info exists role($load)] ? $role($load) : "data"}]
    }
    set roles [lsort -unique $roles]
    if {$roles in {clock scan}} {
      set role($name) $roles
      set changed 1
    }
  }
}
set clock_cells 0
set scan_cells 0
foreach name [array names role] {
  incr [expr {$role($name) eq "clock" ? "clock_cells" : "scan_cells"}]
}
puts "units: $clock_cells cells in the clock tree, $scan_cells in the scan network"

# Give a cell the most common unit among its labelled neighbors
proc majority {names} {
  global label
  array set votes {}
  foreach name $names {
    if {[info exists label($name)]} {
      incr votes($label($name))
    }
  }
  set best ""
  set best_votes 0
  foreach unit [lsort [array names votes]] {
    if {$votes($unit) > $best_votes} {
      set best $unit
      set best_votes $votes($unit)
    }
  }
  return $best
}

# Spread the units in waves
# A cell first takes the unit of the registers that it drives, wave by wave
# backward from them. Cells that drive no register (output buffers) then take
# the unit of their drivers. Each wave reads only labels from earlier waves.
set waves 0
set frontier [array names label]
while {[llength $frontier]} {
  set added {}
  foreach direction {backward forward} {
    set wave [concat $frontier $added]
    while {[llength $wave]} {
      array unset candidate
      foreach name $wave {
        set next [expr {$direction eq "backward" ? "drivers" : "loads"}]
        if {[info exists ${next}($name)]} {
          foreach other [set ${next}($name)] {
            if {[info exists box($other)] && ![info exists sram($other)] && ![info exists label($other)] && ![info exists role($other)]} {
              set candidate($other) 1
            }
          }
        }
      }
      set assigned {}
      foreach name [array names candidate] {
        set neighbors [expr {$direction eq "backward" ? $loads($name) : $drivers($name)}]
        lappend assigned $name [majority $neighbors]
      }
      foreach {name unit} $assigned {
        set label($name) $unit
      }
      set wave [dict keys $assigned]
      lappend added {*}$wave
      if {[llength $wave]} {
        incr waves
      }
    }
  }
  set frontier $added
}
set unassigned {}
foreach name $free {
  if {![info exists label($name)] && ![info exists role($name)]} {
    lappend unassigned $name
  }
}
puts "units: assigned in $waves waves, [llength $unassigned] cells reach no unit"

# Group the cells by unit, and the port register apart
foreach name [array names label] {
  if {[regexp $port_register_pattern [string map {\\ ""} $name]]} {
    lappend members(port_register) $name
  }
  lappend members($label($name)) $name
}

# Weighted quantile of sorted {value weight} pairs
proc quantile {pairs total share} {
  set limit [expr {$share * $total}]
  set sum 0.0
  foreach pair $pairs {
    set sum [expr {$sum + [lindex $pair 1]}]
    if {$sum >= $limit} {
      return [lindex $pair 0]
    }
  }
  return [lindex $pairs end 0]
}

# Share of the area whose cell centers lie in a box
proc share_inside {centers total x0 y0 x1 y1} {
  set inside 0.0
  foreach {x y weight} $centers {
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set inside [expr {$inside + $weight}]
    }
  }
  return [expr {$inside / $total}]
}

# Measure one unit
# The robust box cuts the same area share off each side in x and in y, as much
# as still leaves the robust share of the area inside.
set robust_share 0.90
proc measure {names} {
  global box area robust_share
  set total 0.0
  set centers {}
  set xs {}
  set ys {}
  set full {}
  foreach name $names {
    lassign $box($name) x0 y0 x1 y1
    set weight $area($name)
    set total [expr {$total + $weight}]
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    lappend centers $x $y $weight
    lappend xs [list $x $weight]
    lappend ys [list $y $weight]
    if {$full eq {}} {
      set full [list $x0 $y0 $x1 $y1]
    } else {
      set full [list [expr {min([lindex $full 0], $x0)}] [expr {min([lindex $full 1], $y0)}] \
        [expr {max([lindex $full 2], $x1)}] [expr {max([lindex $full 3], $y1)}]]
    }
  }
  set xs [lsort -real -index 0 $xs]
  set ys [lsort -real -index 0 $ys]
  set low 0.0
  set high 0.25
  for {set step 0} {$step < 20} {incr step} {
    set cut [expr {($low + $high) / 2.0}]
    set trial [list [quantile $xs $total $cut] [quantile $ys $total $cut] \
      [quantile $xs $total [expr {1.0 - $cut}]] [quantile $ys $total [expr {1.0 - $cut}]]]
    if {[share_inside $centers $total {*}$trial] >= $robust_share} {
      set low $cut
    } else {
      set high $cut
    }
  }
  set robust [list [quantile $xs $total $low] [quantile $ys $total $low] \
    [quantile $xs $total [expr {1.0 - $low}]] [quantile $ys $total [expr {1.0 - $low}]]]
  return [list [llength $names] $total $robust [share_inside $centers $total {*}$robust] $full]
}

# Report every unit
puts [format "units: %-16s %6s %9s  %-29s %6s  %-29s" unit cells "area um2" "robust box x0 y0 x1 y1 (um)" share "full box x0 y0 x1 y1 (um)"]
array set figures {}
foreach {unit labels} $report_units {
  set names {}
  foreach part $labels {
    if {[info exists members($part)]} {
      lappend names {*}$members($part)
    }
  }
  if {![llength $names]} {
    puts "units: FAIL $unit matches no cells"
    incr failures
    continue
  }
  set figures($unit) [measure $names]

  # Give the fixed SRAMs their whole outline
  if {$unit eq "sram_columns"} {
    lset figures($unit) 2 [lindex $figures($unit) 4]
    lset figures($unit) 3 1.0
  }
  lassign $figures($unit) count total robust share full
  puts [format "units: %-16s %6d %9.1f  %6.1f %6.1f %6.1f %6.1f  %5.1f%%  %6.1f %6.1f %6.1f %6.1f" \
    $unit $count $total {*}$robust [expr {100.0 * $share}] {*}$full]
}
puts "units: $clock_cells clock tree, $scan_cells scan network and [llength $unassigned] other cells are in no unit"

# Measure the detector side
# The distance is taken from the det_* pins' edge to the far edge of a box, and
# from each port register bit to its own pin.
set pin_x {}
set pin_y {}
array set pin_at {}
foreach bterm [$block getBTerms] {
  if {![string match det_* [$bterm getName]]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
  lappend pin_x $x
  lappend pin_y $y
  set pin_at([$bterm getName]) [list $x $y]
}
if {![llength $pin_x]} {
  puts "units: FAIL no det_* pins"
  incr failures
} elseif {[info exists figures(output_queue)] && [info exists figures(port_register)]} {
  set edge [tcl::mathfunc::min {*}$pin_x]
  puts [format "units: det_* pins at x %.1f, y %.1f to %.1f um" $edge [tcl::mathfunc::min {*}$pin_y] [tcl::mathfunc::max {*}$pin_y]]
  foreach unit {output_queue port_register} {
    lassign $figures($unit) count total robust share full
    puts [format "units: %s reaches %.1f um (robust box) and %.1f um (full box) west of the det_* pins" \
      $unit [expr {$edge - [lindex $robust 0]}] [expr {$edge - [lindex $full 0]}]]
  }
  set farthest 0.0
  set farthest_name ""
  foreach name $members(port_register) {
    set plain [string map {\\ ""} $name]
    if {![regexp {\.(det_data|det_valid)(\[\d+\])?\$?} $plain -> port index]} {
      continue
    }
    if {![info exists pin_at($port$index)]} {
      continue
    }
    lassign $pin_at($port$index) x y
    lassign $box($name) x0 y0 x1 y1
    set distance [expr {abs(($x0 + $x1) / 2.0 - $x) + abs(($y0 + $y1) / 2.0 - $y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name $plain
    }
  }
  if {$farthest_name eq ""} {
    puts "units: FAIL no port register bit matches a det_* pin"
    incr failures
  } else {
    puts [format "units: farthest port register bit %s is %.1f um from its pin" $farthest_name $farthest]
  }
}

# Write the cells for the picture
if {$cells_file ne "" && !$failures} {
  file mkdir [file dirname $cells_file]
  set out [open $cells_file w]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
    [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
  puts $out [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / $micron}] [expr {[$core yMin] / $micron}] \
    [expr {[$core xMax] / $micron}] [expr {[$core yMax] / $micron}]]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$bterm getBBox]
    puts $out [format "pin %s %.3f %.3f" [$bterm getName] \
      [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]]
  }
  foreach name [array names box] {
    if {[info exists spare($name)]} {
      puts $out [format "spare %s %.3f %.3f %.3f %.3f" $spare($name) {*}$box($name)]
      continue
    }
    if {[info exists sram($name)]} {
      set unit sram_columns
    } elseif {[info exists label($name)]} {
      set unit $label($name)
      if {[string match lane* $unit]} {
        set unit lanes
      } elseif {[string match correlator* $unit]} {
        set unit correlator
      }
    } elseif {[info exists role($name)]} {
      set unit $role($name)
    } else {
      set unit other
    }
    puts $out [format "cell %s %.3f %.3f %.3f %.3f" $unit {*}$box($name)]
  }
  foreach {unit labels} $report_units {
    if {[info exists figures($unit)]} {
      puts $out [format "box %s %.3f %.3f %.3f %.3f" $unit {*}[lindex $figures($unit) 2]]
    }
  }
  close $out
  puts "units: wrote $cells_file"
}

# Write the unit of each cell by name
# Lanes and correlator halves keep their own labels here.
if {$members_file ne "" && !$failures} {
  set out [open $members_file w]
  foreach name [lsort [array names box]] {
    if {[info exists spare($name)]} {
      set unit spare
    } elseif {[info exists sram($name)]} {
      set unit sram_columns
    } elseif {[info exists label($name)]} {
      set unit $label($name)
    } elseif {[info exists role($name)]} {
      set unit $role($name)
    } else {
      set unit other
    }
    puts $out [list $name $unit]
  }
  close $out
  puts "units: wrote $members_file"
}

if {$failures} {
  puts "units: FAIL $failures problems"
  exit 1
}
puts "units: PASS every unit is placed"
