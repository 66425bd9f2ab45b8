# Small spare cell layout

source scripts/read_libraries.tcl
source flow/spare_settings.tcl

set out_file $::env(SPARE_CASE_DB)
set faults $::env(SPARE_CASE_FAULTS)
if {$faults ni {yes no}} {
  error "spare case: SPARE_CASE_FAULTS must be yes or no, not $faults"
}
set faulty [expr {$faults eq "yes"}]
puts "spare case: building [expr {$faulty ? "the faulty" : "the clean"}] layout $out_file"

read_library_lefs
set db [ord::get_db]
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip spare_case]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set row_site [$lib findSite $site]
  }
}
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]

# Outline of 200 rows of 1800 sites
set core_x0 1080
set core_y0 1080
set rows 200
set row_sites 1800
set core_x1 [expr {$core_x0 + $row_sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
$block setDieArea [odb::new_Rect 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]]
for {set row 0} {$row < $rows} {incr row} {
  set orient [expr {$row % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_$row $row_site $core_x0 [expr {$core_y0 + $row * $row_height}] $orient HORIZONTAL \
    $row_sites $site_width
}

# Place two SRAM columns with a channel between them
# They stand as the block's west band does, with an SRAM column at the core edge,
# a 15.12 um channel and a second column.
set ram_master [$db findMaster fakeram7_256x32]
set ram_y [expr {$core_y0 + 23 * $row_height}]
set keep_out {}
set halo [expr {round($macro_halo * $dbu)}]
foreach name {ram_left ram_right} x [list $core_x0 [expr {$core_x0 + [$ram_master getWidth] + 15120}]] {
  set ram [odb::dbInst_create $block $ram_master $name]
  $ram setOrient R0
  $ram setLocation $x $ram_y
  $ram setPlacementStatus FIRM
  lappend keep_out [list [expr {$x - $halo}] [expr {$ram_y - $halo}] [expr {$x + [$ram_master getWidth] + $halo}] \
    [expr {$ram_y + [$ram_master getHeight] + $halo}]]
}

# Fence the output queue at the east edge
set fence_box {80000 12000 96000 42000}
set fence [odb::dbRegion_create $block output_queue]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence {*}$fence_box
set fence_group [odb::dbGroup_create $fence output_queue]

# Cluster points in um
# They cover the channel and the open area, so that every cell has each type
# within 21 um of a point and the cells of a cluster stand within 3 um of it.
set points {
  16 5   16 28  16 51
  44 8   66 8   88 8
  44 28  66 28  88 28
  44 48  66 48  88 48
}

# Order the cells of a cluster in three rows
# The mix fills the outer rows and the middle row up to a third of its width
# each, and the two tie cells stand at both ends of the middle row.
set mix_cells {}
set mix_width 0
foreach {type cell count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend mix_cells ${type}_$index $cell
    incr mix_width [[$db findMaster $cell] getWidth]
  }
}
set layout_rows {{} {} {}}
set filled 0
set row 0
foreach {suffix cell} $mix_cells {
  lset layout_rows $row [concat [lindex $layout_rows $row] [list $suffix $cell]]
  incr filled [[$db findMaster $cell] getWidth]
  if {$row < 2 && $filled * 3 >= ($row + 1) * $mix_width} {
    incr row
  }
}
lset layout_rows 1 [concat [list ${spare_tie_type}_0 $spare_tie_cell] [lindex $layout_rows 1] \
  [list ${spare_tie_type}_1 $spare_tie_cell]]

# Faults of the bad layout
# Each one breaks one rule, in a cluster of its own. Cluster 05 at the south
# east corner is left out, so that the cells of that corner are out of reach.
set removed_clusters {}
set skipped_cells {}
set changed_cells {}
set floating_pins {}
if {$faulty} {
  set removed_clusters {05}
  set skipped_cells {spare_c09_oai22_0}
  set changed_cells [list spare_c07_xnor2_0 XOR2x1_ASAP7_75t_L]
  set floating_pins {spare_c01_nand2_1/B}
}

# Place the clusters
set cluster 0
set spare_insts {}
set occupied [dict create]
foreach {point_x point_y} $points {
  set number [format %02d $cluster]
  incr cluster
  if {$number in $removed_clusters} {
    continue
  }
  set center_x [expr {round($point_x * $dbu)}]
  set center_row [expr {round(($point_y * $dbu - $core_y0) / $row_height)}]
  set cluster_rows $layout_rows
  if {$faulty && $number eq "10"} {
    lset cluster_rows 0 [concat [lindex $cluster_rows 0] {nand2_2 NAND2x1_ASAP7_75t_L}]
  }
  set members {}
  foreach offset {-1 0 1} cells $cluster_rows {
    set row [expr {$center_row + $offset}]
    set y [expr {$core_y0 + $row * $row_height}]
    set width 0
    foreach {suffix cell} $cells {
      incr width [[$db findMaster $cell] getWidth]
    }
    set x [expr {($center_x - $width / 2) / $site_width * $site_width}]
    dict lappend occupied $row [list [expr {$x - $site_width}] [expr {$x + $width + $site_width}]]
    foreach {suffix cell} $cells {
      set name $spare_prefix${number}_$suffix
      set master [$db findMaster $cell]
      if {$name in $skipped_cells} {
        incr x [$master getWidth]
        continue
      }
      if {[dict exists $changed_cells $name]} {
        set master [$db findMaster [dict get $changed_cells $name]]
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lassign $fence_box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $fence_group addInst $inst
      }
      lappend members $inst
      incr x [[$db findMaster $cell] getWidth]
    }
  }

  # Tie each input to the nearer tie cell
  set ties {}
  for {set index 0} {$index < $spare_ties} {incr index} {
    set tie [$block findInst $spare_prefix${number}_${spare_tie_type}_$index]
    set net [odb::dbNet_create $block $spare_prefix${number}_tie_$index]
    [$tie findITerm L] connect $net
    lappend ties $tie $net
  }
  foreach inst $members {
    if {[[$inst getMaster] getName] eq $spare_tie_cell} {
      continue
    }
    set box [$inst getBBox]
    set best ""
    foreach {tie net} $ties {
      set tie_box [$tie getBBox]
      set distance [expr {abs([$box xMin] - [$tie_box xMin]) + abs([$box yMin] - [$tie_box yMin])}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $net
      }
    }
    if {$faulty && $number eq "06"} {
      set nearest [lindex $ties 1]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && "[$inst getName]/[[$iterm getMTerm] getName]" ni $floating_pins} {
        $iterm connect $nearest
      }
    }
  }
  lappend spare_insts {*}$members
}
puts "spare case: [llength $spare_insts] spare and tie cells in [expr {[llength $points] / 2 - [llength $removed_clusters]}]\
  clusters"

# Apply the faults that need the ties in place
if {$faulty} {
  [[$block findInst spare_c06_tielo_1] findITerm L] disconnect
  odb::dbNet_destroy [$block findNet spare_c06_tie_1]
  [[$block findInst spare_c02_inv_x4_0] findITerm Y] connect [odb::dbNet_create $block spare_stray]
  [[$block findInst spare_c11_nor2_0] findITerm A] connect [$block findNet spare_c10_tie_0]
  set moved [$block findInst spare_c00_buf_x4_0]
  $moved setPlacementStatus PLACED
  $moved setOrient R0
  $moved setLocation 10206 [expr {$core_y0 + 16 * $row_height}]
  $moved setPlacementStatus FIRM
  set unnamed [odb::dbInst_create $block [$db findMaster NAND2x1_ASAP7_75t_L] spare_c5_nand2_0]
  $unnamed setOrient R0
  $unnamed setLocation 86022 [expr {$core_y0 + 2 * $row_height}]
  $unnamed setPlacementStatus FIRM
  dict lappend occupied 2 {85968 86400}
}

# Fill the rows with logic
# A cell every 20 sites gives about 3.4 cells per um2 and a spare share of 1.5%.
# The bad layout places one every 40, which lifts the share above 2%.
set pitch [expr {($faulty ? 40 : 20) * $site_width}]
set logic_masters {}
foreach cell {INVx1 NAND2x1 BUFx2 NOR2x1 AND2x2} {
  lappend logic_masters [$db findMaster ${cell}_ASAP7_75t_L]
}
set tap_master [$db findMaster $tap_cell]
set decap_master [$db findMaster DECAPx1_ASAP7_75t_L]
set logic_count 0
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$core_y0 + $row * $row_height}]
  set orient [expr {$row % 2 ? "MX" : "R0"}]
  set blocked [expr {[dict exists $occupied $row] ? [dict get $occupied $row] : {}}]
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$y < $y1 && $y + $row_height > $y0} {
      lappend blocked [list $x0 $x1]
    }
  }
  set slots {}
  for {set x [expr {$core_x0 + 4 * $site_width}]} {$x + $pitch <= $core_x1 - 4 * $site_width} {incr x $pitch} {
    lappend slots $x
  }
  set tap_x [expr {$core_x1 - [$tap_master getWidth]}]
  set decap_x [expr {$tap_x - [$decap_master getWidth]}]
  lappend slots $core_x0 $tap_x $decap_x
  foreach x $slots {
    if {$x == $core_x0 || $x == $tap_x} {
      set master $tap_master
      set name tap_${row}_$x
    } elseif {$x == $decap_x} {
      set master $decap_master
      set name FILLER_${row}_$x
    } else {
      set master [lindex $logic_masters [expr {$logic_count % [llength $logic_masters]}]]
      set name cell_$logic_count
    }
    set free 1
    foreach span $blocked {
      if {$x < [lindex $span 1] && $x + [$master getWidth] > [lindex $span 0]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus [expr {$master eq $tap_master ? "FIRM" : "PLACED"}]
    if {$name eq "cell_$logic_count"} {
      incr logic_count
      lassign $fence_box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $fence_group addInst $inst
      }
    }
  }
}
puts "spare case: $logic_count logic cells"

# Tie a logic cell to a spare tie net
if {$faulty} {
  set tie_box [[$block findInst spare_c08_tielo_1] getBBox]
  set best ""
  foreach inst [$block getInsts] {
    if {![string match cell_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$tie_box xMin]) + abs([$box yMin] - [$tie_box yMin])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  [$nearest findITerm A] connect [$block findNet spare_c08_tie_1]
}

# Protect the spares and ties
foreach inst $spare_insts {
  if {!$faulty || [$inst getName] ne "spare_c03_xor2_0"} {
    $inst setDoNotTouch 1
  }
  if {$faulty && [$inst getName] eq "spare_c04_aoi22_1"} {
    $inst setPlacementStatus PLACED
  }
}

file mkdir [file dirname $out_file]
write_db $out_file
puts "spare case: wrote $out_file"
