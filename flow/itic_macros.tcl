# SRAM placement

# Find the SRAMs
# Names sort as the RTL numbers them: sample SRAMs 0 and 1 are slot 0, 2 and 3
# are slot 1, and neighbor SRAMs 0 and 1 follow the slots.
set sample_srams {}
set neighbor_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend sample_srams [$inst getName] }
    fakeram7_256x32 { lappend neighbor_srams [$inst getName] }
  }
}
set sample_srams [lsort -dictionary $sample_srams]
set neighbor_srams [lsort -dictionary $neighbor_srams]
if {[llength $sample_srams] != 4 || [llength $neighbor_srams] != 2} {
  error "floorplan: expected 4 sample and 2 neighbor SRAMs, found [llength $sample_srams] and [llength $neighbor_srams]"
}

# Columns of the west band
# Column A holds slot 0 with its pins facing east, column B slot 1 facing west,
# so both face the channel between them that holds the sample capture and write
# registers. Column C holds the neighbor SRAMs facing east toward the window.
# The channel is wider than 14 um to keep taps in its rows. B and C stand closer
# than two halos, which leaves no row between them.
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]
set sample_master [$db findMaster fakeram_256x64]
set neighbor_master [$db findMaster fakeram7_256x32]
set sample_w [expr {double([$sample_master getWidth]) / $dbu}]
set sample_h [expr {double([$sample_master getHeight]) / $dbu}]
set neighbor_w [expr {double([$neighbor_master getWidth]) / $dbu}]
set column_a $core_x
set column_b [expr {$column_a + $sample_w + $channel_width}]
set column_c [expr {$column_b + $sample_w + 2 * $macro_halo - 0.1}]

# Stack each column at mid height, on a pair of rows
# The two SRAMs of a column stand a little apart, because pins at the abutting
# edges had no room to be reached on M4.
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
