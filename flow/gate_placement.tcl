# Clock gates at their leaves

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set most_leaves $gate_leaf_count
set fewest_leaves $gate_leaf_least
set widest [expr {round($gate_leaf_span * $dbu)}]

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc clock_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Count the flops behind a clock pin
proc load_weight {iterm} {
  global flops_behind
  set inst [$iterm getInst]
  if {[is_gate $inst]} {
    return $flops_behind([$inst getName])
  }
  return 1
}

proc group_weight {pins} {
  set weight 0
  foreach pin $pins {
    incr weight [load_weight $pin]
  }
  return $weight
}

# Cut a group of clock pins in two across its longer side until each fits
# A group is cut when it holds too many flops, or when it is too wide and each
# half keeps enough flops to be worth a gate of its own.
proc split_loads {pins} {
  global most_leaves fewest_leaves widest
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [load_point $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set weight [group_weight $pins]
  set too_many [expr {$weight > $most_leaves}]
  set too_wide [expr {max($width, $height) > $widest && $weight >= 2 * $fewest_leaves}]
  if {[llength $pins] < 2 || !($too_many || $too_wide)} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [load_point $pin] $axis] [[$pin getInst] getName] $pin]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }

  # Cut where the flops behind the pins are shared out most evenly
  set best 1
  set best_gap $weight
  set running 0
  for {set index 0} {$index < [llength $sorted] - 1} {incr index} {
    incr running [load_weight [lindex $sorted $index]]
    set gap [expr {abs($weight - 2 * $running)}]
    if {$gap < $best_gap} {
      set best [expr {$index + 1}]
      set best_gap $gap
    }
  }
  concat [split_loads [lrange $sorted 0 [expr {$best - 1}]]] [split_loads [lrange $sorted $best end]]
}

# Put a gate at the middle of the flops behind its pins
proc place_at_loads {gate pins} {
  set sum_x 0.0
  set sum_y 0.0
  set total 0
  foreach pin $pins {
    lassign [load_point $pin] x y
    set weight [load_weight $pin]
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
    incr total $weight
  }
  set master [$gate getMaster]
  set x [expr {round($sum_x / $total) - [$master getWidth] / 2}]
  set y [expr {round($sum_y / $total) - [$master getHeight] / 2}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# Order the gates from the leaves up
# A gate that drives other gates waits until they are placed and copied.
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates $inst
  }
}
set ordered {}
set waiting $gates
while {[llength $waiting]} {
  set still {}
  foreach gate $waiting {
    set ready 1
    foreach iterm [clock_loads $gate] {
      set load [$iterm getInst]
      if {[is_gate $load] && ![info exists flops_behind([$load getName])]} {
        set ready 0
      }
    }
    if {!$ready} {
      lappend still $gate
      continue
    }
    set flops_behind([$gate getName]) [group_weight [clock_loads $gate]]
    lappend ordered $gate
  }
  if {[llength $still] == [llength $waiting]} {
    error "gates: the clock gates [lmap gate $still {$gate getName}] drive each other"
  }
  set waiting $still
}

# Copy each gate once a group of its flops
# Every copy takes the clock, enable and test enable of its gate, so the flops
# see the same gated clock. A copy joins the gate's fence, if it has one.
set copies 0
foreach gate $ordered {
  set pins [clock_loads $gate]
  if {![llength $pins]} {
    continue
  }
  set groups [split_loads $pins]
  set output [[$gate findITerm GCLK] getNet]
  place_at_loads $gate [lindex $groups 0]
  set flops_behind([$gate getName]) [group_weight [lindex $groups 0]]
  set number 0
  foreach group [lrange $groups 1 end] {
    incr number
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$number"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_copy$number"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] addInst $copy
    }
    place_at_loads $copy $group
    set flops_behind([$copy getName]) [group_weight $group]
    incr copies
  }
  if {[llength $groups] > 1} {
    puts "gates: [$gate getName] in [llength $groups] copies, with [join [lmap group $groups {group_weight $group}] /] flops"
  }
}

# Size the gates to drive their groups
# An ICGx1 got a buffer of the tree behind it at every level of gating, which
# cost a stage each time. The larger gate drives its group or leaf buffers itself.
set gate_master [[ord::get_db] findMaster $gate_cell]
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    $inst swapMaster $gate_master
  }
}
puts "gates: [llength $gates] clock gates placed at their flops as $gate_cell, $copies copies added"
