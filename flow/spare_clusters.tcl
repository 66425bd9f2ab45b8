# Spare cell clusters

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($spare_pitch * $dbu)}]
set reach [expr {round($spare_reach * $dbu)}]

# Collect the logic cells and the macro keep-outs
# A keep-out is an SRAM with its halo, where no row stands. Taps and end caps hold no logic that a fix could
# change, so they need no spare nearby.
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
set cell_points {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] ne "NONE" && [[$inst getMaster] getName] ne $tap_cell} {
    lappend cell_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Find the output queue's fence
set fence_region [$block findRegion output_queue]
set fence_group [$block findGroup output_queue]
if {$fence_region eq "NULL" || $fence_group eq "NULL"} {
  error "spare: no output queue fence in the start database"
}
set box [lindex [$fence_region getBoundaries] 0]
set fence_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

proc inside {x y box {margin 0}} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin}
}
proc clamp {value low high} {
  expr {max($low, min($high, $value))}
}
proc reflect {value low high} {
  expr {$value < $low ? 2 * $low - $value : $value > $high ? 2 * $high - $value : $value}
}

# Move a point out of the keep-outs to the nearest edge that is free
proc clear_of_keepouts {x y} {
  global keepouts core_box
  foreach box $keepouts {
    if {![inside $x $y $box]} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set best {}
    foreach candidate [list [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] \
        [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]] {
      lassign $candidate cx cy
      if {![inside $cx $cy $core_box]} {
        continue
      }
      set blocked 0
      foreach other $keepouts {
        if {[inside $cx $cy $other]} {
          set blocked 1
        }
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {!$blocked && ($best eq {} || $distance < [lindex $best 0])} {
        set best [list $distance $cx $cy]
      }
    }
    if {$best eq {}} {
      error "spare: no free edge near ($x $y)"
    }
    return [lrange $best 1 2]
  }
  return [list $x $y]
}

# Lay out the staggered grid over the core
# Points beyond the core are mirrored into it across the edge, which shortens their distance to every cell inside
# and keeps clusters off the edges, where the port buffers stand.
lassign $core_box core_x0 core_y0 core_x1 core_y1
set aims {}
for {set row 0} {$core_y0 + ($row - 1) * $pitch <= $core_y1} {incr row} {
  set y [reflect [expr {$core_y0 + $row * $pitch}] $core_y0 $core_y1]
  for {set x [expr {$core_x0 + ($row % 2) * $pitch - 2 * $pitch}]} {$x <= $core_x1 + 2 * $pitch} {incr x [expr {2 * $pitch}]} {
    if {$x < $core_x0 - $pitch || $x > $core_x1 + $pitch} {
      continue
    }
    lappend aims [clear_of_keepouts [reflect $x $core_x0 $core_x1] $y]
  }
}

# Pull points near the fence into it
# The strip between the fence and the core edge holds the port buffers and takes no cluster.
set fence_margin [expr {round(3.0 * $dbu)}]
lassign $fence_box fence_x0 fence_y0 fence_x1 fence_y1
set aims [lmap aim $aims {
  lassign $aim x y
  if {$x >= $fence_x0 - $fence_margin && [inside $x $y $fence_box $fence_margin]} {
    list [clamp $x $fence_x0 $fence_x1] [clamp $y $fence_y0 $fence_y1]
  } else {
    set aim
  }
}]

# Keep the points that serve a cell
set kept {}
foreach aim [lsort -unique $aims] {
  lassign $aim x y
  foreach point $cell_points {
    lassign $point px py
    if {abs($px - $x) + abs($py - $y) <= $pitch} {
      lappend kept $aim
      break
    }
  }
}

# Add a point at each cell that the grid leaves out
# Points moved out of a keep-out can leave cells next to an SRAM beyond the pitch.
set added_aims 0
foreach point $cell_points {
  lassign $point px py
  set covered 0
  foreach aim $kept {
    lassign $aim x y
    if {abs($px - $x) + abs($py - $y) <= $pitch} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend kept [clear_of_keepouts $px $py]
    incr added_aims
  }
}
set aims [lsort -command {apply {{a b} {
  set dy [expr {[lindex $a 1] - [lindex $b 1]}]
  expr {$dy != 0 ? $dy : [lindex $a 0] - [lindex $b 0]}
}}} $kept]
puts "spare: [llength $aims] clusters, $added_aims of them added for cells beyond the grid"

# Create the clusters
# A cluster's cells start in three rows about its point, ties in the middle, and the placer then legalizes them.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set spares {}
set ties {}
set cluster_of {}
set cluster 0
foreach aim $aims {
  lassign $aim x y
  set tag [format "%s%02d" $spare_prefix $cluster]
  set members {}
  for {set index 0} {$index < $spare_ties} {incr index} {
    set inst [odb::dbInst_create $block [$db findMaster $spare_tie_cell] ${tag}_${spare_tie_type}_$index]
    lappend members $inst
    lappend ties $inst
    set net [odb::dbNet_create $block ${tag}_tie_$index]
    [$inst findITerm L] connect $net
  }
  foreach {type cell count} $spare_mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spare: no cell $cell"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${tag}_${type}_$index]
      lappend members $inst
      lappend spares $inst
    }
  }

  # Stack the members in three rows, centered on the point
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 3}]
  set cursor 0
  set row -1
  foreach inst $members {
    set row_index [expr {min(2, $cursor / max(1, $row_width))}]
    if {$row_index != $row} {
      set row $row_index
      set offset 0
    }
    $inst setLocation [expr {$x - $row_width / 2 + $offset}] [expr {$y + ($row - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
    incr cursor [[$inst getMaster] getWidth]
    dict set cluster_of $inst $cluster
  }
  puts [format "spare: cluster %s at (%.2f %.2f)" $tag [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[inside $x $y $fence_box]} {
    foreach inst $members {
      $fence_group addInst $inst
    }
    puts "spare: cluster $tag stands in the output queue's fence"
  }
  incr cluster
}
global_connect

# Legalize the spares
# On a routed layout every other cell is locked, so that its wires hold. On a placement the legalizer may move
# logic aside, which keeps each cluster near its point where the rows are full.
set spare_lookup {}
foreach inst [concat $ties $spares] {
  dict set spare_lookup $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {$spare_lock_others && ![dict exists $spare_lookup $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Tie the spare inputs of each cluster
# The spares nearest to a tie cell join it until it holds half of the cluster's inputs, so that both tie nets
# stay short and neither is left without loads.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc spare_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}
set tie_nets {}
for {set cluster 0} {$cluster < [llength $aims]} {incr cluster} {
  set cluster_ties [lmap tie $ties { expr {[dict get $cluster_of $tie] == $cluster ? $tie : [continue]} }]
  set cluster_spares [lmap inst $spares { expr {[dict get $cluster_of $inst] == $cluster ? $inst : [continue]} }]
  set total 0
  set ranked {}
  foreach inst $cluster_spares {
    lassign [center $inst] x y
    set distances [lmap tie $cluster_ties {
      lassign [center $tie] tx ty
      expr {abs($tx - $x) + abs($ty - $y)}
    }]
    lappend ranked [list [expr {[lindex $distances 0] - [lindex $distances end]}] $inst]
    incr total [llength [spare_inputs $inst]]
  }
  set loads [lrepeat [llength $cluster_ties] 0]
  set share [expr {($total + [llength $cluster_ties] - 1) / [llength $cluster_ties]}]
  set index 0
  foreach entry [lsort -integer -index 0 $ranked] {
    set inst [lindex $entry 1]
    set inputs [spare_inputs $inst]
    if {[lindex $loads $index] + [llength $inputs] > $share && $index < [llength $cluster_ties] - 1} {
      incr index
    }
    set net [[[lindex $cluster_ties $index] findITerm L] getNet]
    foreach iterm $inputs {
      $iterm connect $net
    }
    lset loads $index [expr {[lindex $loads $index] + [llength $inputs]}]
    dict set tie_nets $net 1
  }
}

# Fix the spares in place and keep every repair off them
foreach inst [concat $ties $spares] {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net [dict keys $tie_nets] {
  $net setDoNotTouch 1
}

# Report the spread of each cluster about its point
set farthest 0
foreach inst [concat $ties $spares] {
  lassign [lindex $aims [dict get $cluster_of $inst]] x y
  lassign [center $inst] cx cy
  set farthest [expr {max($farthest, abs($cx - $x) + abs($cy - $y))}]
}
puts [format "spare: %d spares and %d ties placed, the farthest %.1f um from its cluster's point" \
  [llength $spares] [llength $ties] [expr {double($farthest) / $dbu}]]
