# Floorplan of the compact derivative

set design_input $::env(BUILD_DIR)/synth/$::env(DESIGN).v
source [file join [file dirname [info script]] setup.tcl]
set out_dir $build_dir/floorplan
file mkdir $out_dir

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the row site
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]

# Take the outline of the settings
# The core is sized from the routed area of the reference layout, which no netlist measure here can give.
set core_height [expr {$outline_rows * $row_height}]
set core_width [expr {$outline_sites * $site_width}]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), aspect %.4f" $core_width $core_height \
  $outline_rows $outline_sites [expr {$core_width / $core_height}]]
puts [format "floorplan: the reference's %.1f um2 of cells, taps and SRAMs fill %.1f%%" $outline_reference_area \
  [expr {100.0 * $outline_reference_area / ($core_width * $core_height)}]]

# Make the die
set margin_y $core_margin_y
set margin_x [expr {round($core_aspect * $margin_y / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: die %.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the SRAMs
source [file join [file dirname [info script]] compact_macros.tcl]

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source [file join [file dirname [info script]] compact_grid.tcl]

# Place the pins
source [file join [file dirname [info script]] compact_pins.tcl]

# Swap flops for scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Fence the output queue at its pins
source [file join [file dirname [info script]] itic_regions.tcl]

# Report
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "floorplan: utilization %.1f%% of %.1f um2" [expr {100.0 * $used / $core_um2}] $core_um2]

# Write
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_sdc $out_dir/$design.sdc
