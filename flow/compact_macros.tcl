# SRAM placement of the compact derivative

# Find the SRAMs by role
# Names sort as the RTL numbers them: sample SRAMs 0 and 1 are slot 0, 2 and 3 are slot 1.
set sample_srams {}
set neighbor_srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[string match u_sample_buffer.* $name]} {
    lappend sample_srams [$inst getName]
  } elseif {[string match u_neighbor_buffer.* $name]} {
    lappend neighbor_srams [$inst getName]
  } else {
    error "floorplan: SRAM [$inst getName] belongs to no buffer"
  }
}
set sample_srams [lsort -dictionary $sample_srams]
set neighbor_srams [lsort -dictionary $neighbor_srams]
if {[llength $sample_srams] != 4 || [llength $neighbor_srams] != 2} {
  error "floorplan: expected 4 sample and 2 neighbor SRAMs, found [llength $sample_srams] and [llength $neighbor_srams]"
}

# Size the columns
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]
set sample_w [expr {double([[[$block findInst [lindex $sample_srams 0]] getMaster] getWidth]) / $dbu}]
set sample_h [expr {double([[[$block findInst [lindex $sample_srams 0]] getMaster] getHeight]) / $dbu}]

# Columns of the west band
# A faces east and B west across the channel of capture and write registers. C faces east toward the window and
# abuts B, because neither has pins on the sides that meet, and a gap narrower than two halos holds no row.
set column_a $core_x
set column_b [expr {$column_a + $sample_w + $channel_width}]
set column_c [expr {$column_b + $sample_w}]

# Stack each column at mid height, on a pair of rows
set pair [expr {2 * $row_height}]
set stack_y [expr {$core_y + round(($core_h - 2 * $sample_h - $stack_gap) / 2.0 / $pair) * $pair}]
set level_pitch [expr {$sample_h + $stack_gap}]
foreach name $sample_srams x [list $column_a $column_a $column_b $column_b] \
    orient {MY MY R0 R0} level {0 1 0 1} {
  place_macro -macro_name $name -location [list $x [expr {$stack_y + $level * $level_pitch}]] -orientation $orient
}
foreach name $neighbor_srams level {0 1} {
  place_macro -macro_name $name -location [list $column_c [expr {$stack_y + $level * $level_pitch}]] -orientation MY
}

# Report
foreach name [concat $sample_srams $neighbor_srams] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.3f %.3f) to (%.3f %.3f)" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
