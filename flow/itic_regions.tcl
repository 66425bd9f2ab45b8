# Unit regions

# Collect the output queue
# Its registers carry the unit's name. Synthesis leaves the logic between them
# unnamed, so a cell joins when every pin that it drives is on a member, which
# takes in the read multiplexer, the load enables and the queue's clock gate.
set queue_members {}
array set in_queue {}
foreach inst [$block getInsts] {
  if {[string match u_output_queue.* [string map {\\ ""} [$inst getName]]]} {
    set in_queue([$inst getName]) 1
    lappend queue_members $inst
  }
}
if {![llength $queue_members]} {
  error "regions: no cell of u_output_queue"
}
set wave $queue_members
while {[llength $wave]} {
  set next {}
  foreach member $wave {
    foreach iterm [$member getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        if {![$source isOutputSignal] || [info exists in_queue([$driver getName])] || [[$driver getMaster] isBlock]} {
          continue
        }
        set exclusive 1
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          if {[llength [[$output getNet] getBTerms]]} {
            set exclusive 0
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![info exists in_queue([[$load getInst] getName])]} {
              set exclusive 0
            }
          }
        }
        if {$exclusive} {
          set in_queue([$driver getName]) 1
          lappend next $driver
        }
      }
    }
  }
  lappend queue_members {*}$next
  set wave $next
}

# Size the east strip
# The strip stands off the core edge by a gap that takes the port buffers, which
# placement adds later and which join no region. It is centered on the det_* pins.
set pin_low {}
set pin_high {}
foreach bterm [$block getBTerms] {
  if {[string match det_* [$bterm getName]]} {
    set pin_box [$bterm getBBox]
    lappend pin_low [$pin_box yMin]
    lappend pin_high [$pin_box yMax]
  }
}
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set strip_x1 [expr {[$core xMax] - round($queue_strip_gap / $site_width) * $site_dbu}]
set strip_x0 [expr {$strip_x1 - round($queue_strip_width / $site_width) * $site_dbu}]
set pin_center [expr {([tcl::mathfunc::min {*}$pin_low] + [tcl::mathfunc::max {*}$pin_high]) / 2}]
set strip_rows [expr {round($queue_strip_height / $row_height)}]
set strip_y0 [expr {[$core yMin] + round(double($pin_center - [$core yMin]) / $row_dbu - $strip_rows / 2.0) * $row_dbu}]
set strip_y0 [expr {max($strip_y0, [$core yMin])}]
set strip_y1 [expr {min($strip_y0 + $strip_rows * $row_dbu, [$core yMax])}]

# Fence the queue into the strip
set queue_region [odb::dbRegion_create $block output_queue]
$queue_region setRegionType EXCLUSIVE
odb::dbBox_create $queue_region $strip_x0 $strip_y0 $strip_x1 $strip_y1
set queue_group [odb::dbGroup_create $queue_region output_queue]
set queue_area 0.0
foreach inst $queue_members {
  $queue_group addInst $inst
  set master [$inst getMaster]
  set queue_area [expr {$queue_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set strip_area [expr {double($strip_x1 - $strip_x0) * ($strip_y1 - $strip_y0) / ($dbu * $dbu)}]
puts [format "regions: output queue, %d cells of %.1f um2, fenced in (%.3f %.3f) to (%.3f %.3f), %.1f%% full" \
  [llength $queue_members] $queue_area [expr {double($strip_x0) / $dbu}] [expr {double($strip_y0) / $dbu}] \
  [expr {double($strip_x1) / $dbu}] [expr {double($strip_y1) / $dbu}] [expr {100.0 * $queue_area / $strip_area}]]
