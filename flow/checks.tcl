# Placed design checks

set design_input $::env(BUILD_DIR)/place/$::env(DESIGN).odb
source [file join [file dirname [info script]] setup.tcl]
set out_dir $build_dir/place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

# Check the constraints for gaps
# A port or endpoint that only a set_max_delay bounds, such as an asynchronous
# reset, is constrained too.
proc bounded_by_max_delay {direction object} {
  foreach path_end [find_timing_paths $direction $object -path_delay max -group_path_count 1 -unconstrained] {
    if {[$path_end is_path_delay]} {
      return 1
    }
  }
  return 0
}
check_setup -verbose > $out_dir/check_setup.rpt
set report [open $out_dir/check_setup.rpt]
set kind ""
set gaps 0
foreach line [split [read $report] "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> message]} {
    switch -regexp -- $message {
      {missing set_input_delay} { set kind input }
      {missing set_output_delay} { set kind output }
      {unconstrained endpoints} { set kind endpoint }
      default {
        set kind other
        fail "check_setup: $message"
      }
    }
    continue
  }
  if {![regexp {^  (\S+)$} $line -> name] || $kind in {"" other}} {
    continue
  }
  switch $kind {
    input { set bounded [bounded_by_max_delay -from [get_ports $name]] }
    output { set bounded [bounded_by_max_delay -to [get_ports $name]] }
    endpoint {
      set object [get_pins -quiet $name]
      if {$object eq ""} {
        set object [get_ports $name]
      }
      set bounded [bounded_by_max_delay -to $object]
    }
  }
  if {!$bounded} {
    puts "check: $kind $name is unconstrained"
    incr gaps
  }
}
close $report
if {$gaps} {
  fail "$gaps ports or endpoints are unconstrained, listed in check_setup.rpt"
} else {
  puts "check: constraints leave no endpoint or port unconstrained"
}

# Check the macros
# Each lies inside the core, on the manufacturing grid, overlaps no other macro,
# is fixed, and faces the way the floorplan plans.
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set expected_orient {}
foreach name [lsort -dictionary [lmap inst $macros {$inst getName}]] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    lappend samples $name
  } else {
    lappend neighbors $name
  }
}
foreach name $samples orient {MY MY R0 R0} {
  dict set expected_orient $name $orient
}
foreach name $neighbors {
  dict set expected_orient $name MY
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ne [dict get $expected_orient $name]} {
    fail "macro $name faces [$inst getOrient], planned [dict get $expected_orient $name]"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "check: [llength $macros] macros checked"

# Check standard cell placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
} else {
  puts "check: placement is legal"
}

# Check every supply pin and the grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out_dir/grid_$net.rpt} connected] || !$connected} {
    fail "supply $net has unconnected shapes, listed in grid_$net.rpt"
  } else {
    puts "check: supply $net is connected"
  }
}

# Verdict
if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all placed design checks pass"
