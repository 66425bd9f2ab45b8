# Floorplan of the block

set design_input $::env(BUILD_DIR)/synth/$::env(DESIGN).v
source [file join [file dirname [info script]] setup.tcl]
set out_dir $build_dir/floorplan
file mkdir $out_dir

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist
# Flops are counted at the size of their scan twin, since the swap below grows them.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core
# core area = (cells + macros + taps) / utilization, width = aspect x height.
# The tap count is estimated from one tap per row each 2 x tap distance plus
# two end caps a row.
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / ($dbu * $dbu)}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set core_width [expr {$core_aspect * $core_height}]
set taps [expr {($core_height / $row_height) * ($core_width / (2.0 * $tap_distance) + 2)}]
set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set rows [expr {int(round($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_aspect * $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, about %d taps" $cell_area $macro_area [expr {int($taps)}]]
puts [format "floorplan: sized core %.3f x %.3f um (%d rows)" $core_width $core_height $rows]

# Take the frozen outline
# The outline was fixed at RTL freeze and never grows, so a later netlist is
# placed in it whatever its own sizing gives.
if {[info exists outline_rows]} {
  set rows $outline_rows
  set sites $outline_sites
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$sites * $site_width}]
}
puts [format "floorplan: core %.3f x %.3f um (%d rows), %.1f%% planned" $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]]

# Make the die
# The x margin is the y margin times the aspect, so the die keeps the core's 1.6:1.
set margin_y $core_margin_y
set margin_x [expr {round($core_aspect * $margin_y / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the SRAMs
source [file join [file dirname [info script]] itic_macros.tcl]

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Place the pins
source [file join [file dirname [info script]] itic_pins.tcl]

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
