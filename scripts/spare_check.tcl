# Spare cell check

source flow/settings.tcl
source flow/spare_settings.tcl

set started [clock milliseconds]
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "spare: FAIL $text"
}

# Close with the count of faults
proc finish {} {
  global failures
  if {$failures > 0} {
    puts "spare: FAIL $failures [expr {$failures == 1 ? "problem" : "problems"}]"
    exit 1
  }
}

# Stop on a fault that leaves nothing to judge
proc stop {text} {
  fail $text
  finish
}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Check the inputs
foreach name {SPARE_DB SPARE_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set db_file $::env(SPARE_DB)
set table_file $::env(SPARE_TABLE)
if {[file extension $db_file] ne ".odb"} {
  stop "$db_file is not a database, and a DEF does not record dont_touch"
}
if {![file readable $db_file]} {
  stop "cannot read $db_file"
}
if {[catch {exec sha256sum $db_file} digest] || ![regexp {^([0-9a-f]{16})} $digest -> layout_sum]} {
  stop "cannot take the checksum of $db_file"
}

# Read the layout
puts "spare: reading $db_file (sha256 $layout_sum)"
if {[catch {read_db $db_file} message]} {
  stop "cannot read $db_file: $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no block in $db_file"
}
set dbu [$block getDbUnitsPerMicron]

# Read the mix
# The tie cells join the mix as one more type, which the distance rule leaves out.
if {[llength $spare_mix] == 0 || [llength $spare_mix] % 3 != 0} {
  stop "spare_mix is not a list of type, cell and count"
}
set spare_types {}
foreach {type cell count} [concat $spare_mix [list $spare_tie_type $spare_tie_cell $spare_ties]] {
  if {[info exists type_cell($type)] || ![string is integer -strict $count] || $count < 1} {
    stop "the mix entry $type $cell $count is repeated or has no count"
  }
  if {[$db findMaster $cell] eq "NULL"} {
    stop "the mix cell $cell is in no library of $db_file"
  }
  set type_cell($type) $cell
  set type_count($type) $count
  if {$type ne $spare_tie_type} {
    lappend spare_types $type
  }
}
set cluster_size 0
foreach type [array names type_count] {
  incr cluster_size $type_count($type)
}

# Sort the instances
# A placed cell is counted as the sign-off counts it, without macros, taps, fill
# and decaps. Spares and ties are among the placed cells.
set macros {}
set logic {}
set spare_insts {}
set unplaced {}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $master_name] || [string match TAPCELL* $master_name]} {
    continue
  }
  incr placed_cells
  set name [$inst getName]
  if {[string first $spare_prefix $name] == 0} {
    lappend spare_insts $inst
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
    continue
  }
  set box [$inst getBBox]
  lappend logic $name [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]
}
puts "spare: [expr {[llength $logic] / 3}] placed logic cells, [llength $spare_insts] named $spare_prefix*,\
  [llength $macros] macros"
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] standard cells are not placed, such as [lindex $unplaced 0]"
}

# Parse the spare names
set clusters [dict create]
foreach inst $spare_insts {
  set name [$inst getName]
  set rest [string range $name [string length $spare_prefix] end]
  if {![regexp {^([0-9]{2})_(.+)_(0|[1-9][0-9]*)$} $rest -> cluster type index]} {
    fail "$name does not read as ${spare_prefix}NN_TYPE_K"
    continue
  }
  if {![info exists type_cell($type)]} {
    fail "$name is of $type, which is not in the mix"
    continue
  }
  set role($name) [list $cluster $type $index]
  dict lappend clusters $cluster $inst
}
if {[dict size $clusters] == 0} {
  stop "no spare clusters in $db_file"
}
set cluster_names [lsort [dict keys $clusters]]
puts "spare: [llength $cluster_names] clusters, $cluster_size cells each in the mix"

# Find the spares in use
# A spare is in use once one of its outputs drives a net that a cell or port reads. Its inputs may then leave
# the tie nets, and it no longer counts for the reach of its type.
set in_use [dict create]
foreach cluster $cluster_names {
  foreach inst [dict get $clusters $cluster] {
    if {[lindex $role([$inst getName]) 1] eq $spare_tie_type} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
      }
      set readers [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        incr readers [$other isInputSignal]
      }
      if {$readers > 0} {
        dict set in_use [$inst getName] 1
      }
    }
  }
}

# Check the mix of each cluster
foreach cluster $cluster_names {
  foreach type [concat $spare_types $spare_tie_type] {
    for {set index 0} {$index < $type_count($type)} {incr index} {
      set name $spare_prefix${cluster}_${type}_$index
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "cluster $cluster has no $name"
      } elseif {[[$inst getMaster] getName] ne $type_cell($type)} {
        fail "$name is [[$inst getMaster] getName], not $type_cell($type)"
      }
    }
  }
  foreach inst [dict get $clusters $cluster] {
    lassign $role([$inst getName]) - type index
    if {$index >= $type_count($type)} {
      fail "[$inst getName] is beyond the mix of $type_count($type) $type per cluster"
    }
  }
}

# Grow each SRAM by its halo
set halo_dbu [expr {round($macro_halo * $dbu)}]
set halos {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend halos [$macro getName] [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# Check every spare and tie cell
# A status of FIRM is what a DEF FIXED reads back as.
array set ties_of_net {}
foreach cluster $cluster_names {
  foreach inst [dict get $clusters $cluster] {
    set name [$inst getName]
    lassign $role($name) - type index
    if {![$inst isDoNotTouch]} {
      fail "$name is not dont_touch"
    }
    set status [$inst getPlacementStatus]
    if {$status ne "FIRM"} {
      fail "$name is $status, not FIRM (FIXED)"
    }
    set box [$inst getBBox]
    foreach {macro x0 y0 x1 y1} $halos {
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        fail "$name lies in the halo of $macro, at ([um [$box xMin]] [um [$box yMin]])"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin $name/[[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set direction [$iterm getIoType]
      if {$type eq $spare_tie_type} {
        if {$direction ne "OUTPUT"} {
          fail "$pin is a $direction pin of a tie cell"
        } elseif {$net eq "NULL"} {
          fail "$pin drives no net"
        } else {
          lappend ties_of_net([$net getName]) $iterm
          if {[$net getName] ne "$spare_prefix${cluster}_tie_$index"} {
            fail "$pin drives [$net getName], not $spare_prefix${cluster}_tie_$index"
          }
        }
      } elseif {$direction eq "OUTPUT"} {
        if {$net ne "NULL" && ![dict exists $in_use $name]} {
          fail "$pin is on net [$net getName], which no cell or port reads"
        }
      } elseif {$direction ne "INPUT"} {
        fail "$pin is a $direction pin"
      } elseif {$net eq "NULL"} {
        fail "$pin is on no net"
      } elseif {[dict exists $in_use $name] && ![string match "$spare_prefix*_tie_*" [$net getName]]} {
        continue
      } else {
        set drivers {}
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers [[$other getInst] getName]
          }
        }
        set driver [lindex $drivers 0]
        if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0 || ![info exists role($driver)]
            || [lindex $role($driver) 1] ne $spare_tie_type} {
          fail "$pin is on net [$net getName], which no tie cell alone drives"
        } elseif {[lindex $role($driver) 0] ne $cluster} {
          fail "$pin is on [$net getName], a tie net of cluster [lindex $role($driver) 0]"
        }
      }
    }
  }
}

# Check the tie nets
set most_loads 0
set longest 0
foreach net_name [lsort [array names ties_of_net]] {
  set net [$block findNet $net_name]
  if {[llength $ties_of_net($net_name)] > 1 || [llength [$net getBTerms]] > 0} {
    fail "tie net $net_name has more than one driver"
  }
  set loads 0
  set x_low {}
  set x_high {}
  set y_low {}
  set y_high {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {[$box xMin] + [$box xMax]}]
    set y [expr {[$box yMin] + [$box yMax]}]
    if {$x_low eq "" || $x < $x_low} { set x_low $x }
    if {$x_high eq "" || $x > $x_high} { set x_high $x }
    if {$y_low eq "" || $y < $y_low} { set y_low $y }
    if {$y_high eq "" || $y > $y_high} { set y_high $y }
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {![info exists role([[$iterm getInst] getName])]} {
      fail "tie net $net_name has a load outside the spares, [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  # Centers are held at twice their value, so the half-perimeter is half the sum
  set length [expr {($x_high - $x_low + $y_high - $y_low) / 2}]
  set most_loads [expr {max($most_loads, $loads)}]
  set longest [expr {max($longest, $length)}]
  if {$loads > $spare_tie_max_fanout} {
    fail "tie net $net_name has $loads loads (at most $spare_tie_max_fanout)"
  }
  if {$length > round($spare_tie_max_length * $dbu)} {
    fail "tie net $net_name spans [um $length] um half-perimeter (at most $spare_tie_max_length)"
  }
}
puts "spare: [array size ties_of_net] tie nets, at most $most_loads loads and [um $longest] um half-perimeter"

# Give each spare in use with its pins
set use_rows {}
foreach name [lsort [dict keys $in_use]] {
  set inst [$block findInst $name]
  set function ""
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net_name [[$iterm getNet] getName]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set function $net_name
    } else {
      lappend pins "[[$iterm getMTerm] getName] [string map {\\ {}} $net_name]"
    }
  }
  lassign $role($name) cluster type
  puts "spare: in use $name ([[$inst getMaster] getName]) drives $function from [join $pins {, }]"
  lappend use_rows [list $name [[$inst getMaster] getName] $cluster $function $pins]
}
puts "spare: [dict size $in_use] spares in use, [expr {[array size role] - [dict size $in_use]}] spare and tie cells left"

# Check the share of spares among the placed cells
set spare_count [llength $spare_insts]
set share [expr {100.0 * $spare_count / $placed_cells}]
set share_text [format "%.2f%%, %d spare and tie cells of %d placed cells (macros, taps, fill and decaps not counted)" \
  $share $spare_count $placed_cells]
if {$share < 1.0 || $share > 2.0} {
  fail "share $share_text, not 1% to 2%"
} else {
  puts "spare: share $share_text"
}

# Find the farthest cell from the spares of one type
# Coordinates are twice the centers in database units. Each bucket lists the
# spares of the 5 x 5 buckets around it, which hold every spare within reach,
# so the nearest spare is found there unless none is in reach. Then every spare
# is tried.
proc farthest_cell {cells points reach} {
  set bucket [expr {$reach / 2}]
  array set near {}
  foreach {x y} $points {
    set column [expr {$x / $bucket}]
    set row [expr {$y / $bucket}]
    for {set i -2} {$i <= 2} {incr i} {
      for {set j -2} {$j <= 2} {incr j} {
        lappend near([expr {$column + $i}],[expr {$row + $j}]) $x $y
      }
    }
  }
  set worst -1
  set worst_name ""
  set worst_x 0
  set worst_y 0
  set beyond 0
  foreach {name x y} $cells {
    set best -1
    set key [expr {$x / $bucket}],[expr {$y / $bucket}]
    if {[info exists near($key)]} {
      foreach {spare_x spare_y} $near($key) {
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
        }
      }
    }
    if {$best < 0 || $best > $reach} {
      incr beyond
      foreach {spare_x spare_y} $points {
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
        }
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_name $name
      set worst_x $x
      set worst_y $y
    }
  }
  return [list $worst $worst_name $worst_x $worst_y $beyond]
}

# Check the reach of each type
set reach [expr {2 * round($spare_reach * $dbu)}]
set reach_rows {}
foreach type $spare_types {
  set points {}
  foreach cluster $cluster_names {
    foreach inst [dict get $clusters $cluster] {
      if {[lindex $role([$inst getName]) 1] eq $type && [[$inst getMaster] getName] eq $type_cell($type)
          && ![dict exists $in_use [$inst getName]]} {
        set box [$inst getBBox]
        lappend points [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]
      }
    }
  }
  set placed_of_type [expr {[llength $points] / 2}]
  if {$placed_of_type == 0} {
    fail "reach $type: no $type_cell($type) is placed"
    lappend reach_rows [list $type 0 "" "" "" ""]
    continue
  }
  lassign [farthest_cell $logic $points $reach] worst name x y beyond
  set text [format "largest %.2f um at %s (%.2f %.2f)" [expr {$worst / 2.0 / $dbu}] $name \
    [expr {$x / 2.0 / $dbu}] [expr {$y / 2.0 / $dbu}]]
  if {$beyond > 0} {
    fail "reach $type: $beyond cells beyond $spare_reach um, $text"
  } else {
    puts "spare: reach $type $text"
  }
  lappend reach_rows [list $type $placed_of_type [expr {$worst / 2.0 / $dbu}] [expr {$x / 2.0 / $dbu}] \
    [expr {$y / 2.0 / $dbu}] $name]
}

# Find the SRAM columns and the channels between them
set macro_boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend macro_boxes [list [$box xMin] $box]
}
set columns {}
foreach entry [lsort -integer -index 0 $macro_boxes] {
  set box [lindex $entry 1]
  lassign [lindex $columns end] x0 y0 x1 y1
  if {[llength $columns] > 0 && [$box xMin] < $x1} {
    lset columns end [list $x0 [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] \
      [expr {max($y1, [$box yMax])}]]
  } else {
    lappend columns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channels {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  lappend channels [list [lindex $left 2] [expr {min([lindex $left 1], [lindex $right 1])}] [lindex $right 0] \
    [expr {max([lindex $left 3], [lindex $right 3])}]]
}

# Locate each cluster
set cluster_rows {}
foreach cluster $cluster_names {
  set members [dict get $clusters $cluster]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set center_x [expr {$sum_x / [llength $members]}]
  set center_y [expr {$sum_y / [llength $members]}]
  set spread 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set spread [expr {max($spread, abs(([$box xMin] + [$box xMax]) / 2.0 - $center_x) \
      + abs(([$box yMin] + [$box yMax]) / 2.0 - $center_y))}]
  }
  set place "open logic area"
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$center_x >= [$boundary xMin] && $center_x <= [$boundary xMax] && $center_y >= [$boundary yMin]
          && $center_y <= [$boundary yMax]} {
        set kind [expr {[$region getRegionType] eq "EXCLUSIVE" ? "fence" : "region"}]
        set place "``[$region getName]`` $kind"
      }
    }
  }
  if {$place eq "open logic area"} {
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {$center_x > $x0 && $center_x < $x1 && $center_y >= $y0 && $center_y <= $y1} {
        set place "between the SRAM columns"
      }
    }
  }
  lappend cluster_rows [list $cluster [expr {$center_x / $dbu}] [expr {$center_y / $dbu}] [llength $members] \
    [expr {$spread / $dbu}] $place]
}
set widest [lindex [lsort -real -index 4 $cluster_rows] end]
puts [format "spare: cluster %s spreads farthest, %.2f um from its center" [lindex $widest 0] [lindex $widest 4]]

# Write the cluster table
puts "spare: writing $table_file"
file mkdir [file dirname $table_file]
set handle [open $table_file.next w]
# Name the DEF beside the database as well, as the other generated tables name their DEF
set source "[file tail $db_file] sha256 $layout_sum"
set def_file [file rootname $db_file].def
if {[file readable $def_file] && ![catch {exec sha256sum $def_file} digest] && [regexp {^([0-9a-f]{16})} $digest -> def_sum]} {
  append source ", [file tail $def_file] sha256 $def_sum"
}
puts $handle ".. Generated by scripts/spare_check.tcl (make spare-check) from $source. Do not edit."
if {$failures > 0} {
  puts $handle ".. The check failed on this layout with $failures problems."
}
puts $handle ""
set tie_cells 0
foreach name [array names role] {
  if {[lindex $role($name) 1] eq $spare_tie_type} {
    incr tie_cells
  }
}
puts $handle [format "The layout holds %d spare clusters with %d spare cells and %d tie cells, %.2f%% of the %d placed\
  cells." [llength $cluster_names] [expr {[array size role] - $tie_cells}] $tie_cells $share $placed_cells]
puts $handle "Macros, taps, fill and decap cells are not counted. A center is the mean of the cell centers of a cluster,"
puts $handle "and a spread is the largest distance from it to a cell center of the cluster."
puts $handle ""
puts $handle ".. list-table::"
puts $handle "   :header-rows: 1"
puts $handle "   :widths: 10 14 14 10 12 40"
puts $handle ""
puts $handle "   * - Cluster\n     - Center x (um)\n     - Center y (um)\n     - Cells\n     - Spread (um)\n     - Region"
foreach row $cluster_rows {
  lassign $row cluster x y cells spread place
  puts $handle [format "   * - %s\n     - %.2f\n     - %.2f\n     - %d\n     - %.2f\n     - %s" $cluster $x $y $cells \
    $spread $place]
}
puts $handle ""
puts $handle "Each placed cell other than a spare or tie has a spare of every type within $spare_reach um, among the"
puts $handle "[dict size $in_use] spares in use left out,"
puts $handle "measured center to center as the sum of the x and y distances. The table gives the largest such"
puts $handle "distance for each type and the cell where it is found."
puts $handle ""
puts $handle ".. list-table::"
puts $handle "   :header-rows: 1"
puts $handle "   :widths: 12 26 10 10 14 28"
puts $handle ""
puts $handle "   * - Type\n     - Cell\n     - Placed\n     - Per cluster\n     - Largest (um)\n     - Farthest cell at (um)"
foreach row $reach_rows {
  lassign $row type placed_of_type worst x y
  if {$placed_of_type == 0} {
    set worst_text "none placed"
    set at_text "none placed"
  } else {
    set worst_text [format %.2f $worst]
    set at_text [format "%.2f, %.2f" $x $y]
  }
  puts $handle "   * - ``$type``\n     - ``$type_cell($type)``\n     - $placed_of_type\n     - $type_count($type)"
  puts $handle "     - $worst_text\n     - $at_text"
}
close $handle
file rename -force $table_file.next $table_file

# Write the table of the spares in use
if {[info exists ::env(SPARE_USE_TABLE)] && $::env(SPARE_USE_TABLE) ne ""} {
  set use_file $::env(SPARE_USE_TABLE)
  puts "spare: writing $use_file"
  set handle [open $use_file.next w]
  puts $handle ".. Generated by scripts/spare_check.tcl (make spare-check) from $source. Do not edit."
  puts $handle ""
  if {[llength $use_rows] == 0} {
    puts $handle "No spare is in use."
  } else {
    puts $handle ".. list-table::"
    puts $handle "   :header-rows: 1"
    puts $handle "   :widths: 22 20 8 24 26"
    puts $handle ""
    puts $handle "   * - Spare\n     - Cell\n     - Cluster\n     - Output net\n     - Inputs"
    foreach row $use_rows {
      lassign $row name cell cluster function pins
      set inputs [join [lmap pin $pins { string cat "``" [lindex $pin 0] "`` " [lindex $pin 1] }] ", "]
      puts $handle "   * - ``$name``\n     - ``$cell``\n     - $cluster\n     - ``$function``\n     - $inputs"
    }
  }
  close $handle
  file rename -force $use_file.next $use_file
}

puts [format "spare: took %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
finish
puts [format "spare: PASS %d clusters, %.2f%% of the placed cells, every cell within %s um of each type" \
  [llength $cluster_names] $share $spare_reach]
