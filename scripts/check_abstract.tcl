# Abstract against the routed layout

source scripts/read_libraries.tcl
set lef_file $::env(VIEWS_LEF)
set def_file $::env(CHECK_DEF)
set design $::env(DESIGN)
set failures 0
set judged 0

proc judge {passed name text} {
  global failures judged
  incr judged
  if {$passed} {
    puts "views: PASS abstract $name $text"
  } else {
    incr failures
    puts "views: FAIL abstract $name $text"
  }
}

foreach path [list $lef_file $def_file] {
  if {![file readable $path]} {
    puts "views: FAIL abstract cannot read $path"
    exit 1
  }
}

# Read the layout and the abstract
puts "views: abstract $lef_file against $def_file"
read_library_lefs
read_lef $lef_file
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "views: FAIL abstract $lef_file has no macro $design"
  exit 1
}

# Compare the size with the die
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
judge [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] size \
  [format "%.3f x %.3f um against a die of %.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] \
  [expr {double([$master getHeight]) / $dbu}] [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Collect pin shapes of both
# Shapes are compared as layer and rectangle in database units, with the DEF's
# moved to the die's lower left corner, where the abstract has its origin.
set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [lsort $shapes]]
}
set def_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
        [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
    }
  }
  dict set def_pins [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
}

# Compare pin names, directions, layers and positions
set missing [lmap name [dict keys $def_pins] { if {[dict exists $lef_pins $name]} continue; set name }]
set extra [lmap name [dict keys $lef_pins] { if {[dict exists $def_pins $name]} continue; set name }]
judge [expr {![llength $missing]}] pins_present \
  [string trim "[dict size $def_pins] DEF pins, [llength $missing] missing from the abstract [lrange $missing 0 9]"]
judge [expr {![llength $extra]}] pins_known \
  [string trim "[dict size $lef_pins] abstract pins, [llength $extra] not in the DEF [lrange $extra 0 9]"]
set moved {}
set turned {}
dict for {name entry} $def_pins {
  if {![dict exists $lef_pins $name]} continue
  lassign $entry def_direction def_shapes
  lassign [dict get $lef_pins $name] lef_direction lef_shapes
  if {$def_shapes ne $lef_shapes} {
    lappend moved $name
    puts "views: abstract pin $name DEF [lrange $def_shapes 0 2] abstract [lrange $lef_shapes 0 2]"
  }
  if {$def_direction ne $lef_direction} {
    lappend turned $name
  }
}
judge [expr {![llength $moved]}] pin_shapes [string trim "[llength $moved] pins differ in layer or position [lrange $moved 0 9]"]
judge [expr {![llength $turned]}] pin_directions [string trim "[llength $turned] pins differ in direction [lrange $turned 0 9]"]

# Find the routing layers that the layout uses
# Routing comes from the DEF's wiring, and the cells' and SRAMs' own metal from
# their masters.
set used {}
set wiring [open $def_file]
set section ""
while {[gets $wiring line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS|PINS) } $line -> section]} continue
  if {[regexp {^END (SPECIALNETS|NETS|PINS)} $line]} {
    set section ""
    continue
  }
  if {$section eq ""} continue
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER|SHIELD|LAYER) (\S+)} $line] {
    dict set used $layer 1
  }
}
close $wiring
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name cell} $masters {
  foreach mterm [$cell getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach box [$cell getObstructions] {
    dict set used [[$box getTechLayer] getName] 1
  }
}
set tech [[ord::get_db] getTech]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set def_layers [lmap layer $routing_layers { if {![dict exists $used $layer]} continue; set layer }]

# Compare with the layers that the abstract blocks or pins
set blocked {}
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
dict for {name entry} $lef_pins {
  foreach shape [lindex $entry 1] {
    dict set blocked [lindex $shape 0] 1
  }
}
set lef_layers [lmap layer $routing_layers { if {![dict exists $blocked $layer]} continue; set layer }]
judge [expr {$lef_layers eq $def_layers}] layers "routing layers $lef_layers in the abstract, $def_layers in the layout"

if {$failures} {
  puts "views: FAIL abstract $failures of $judged comparisons"
  exit 1
}
puts "views: PASS abstract $judged comparisons"
