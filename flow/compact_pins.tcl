# Pin placement of the compact derivative

# Place a group of pins on one edge around a point along it
# Pins take every step-th free track of the layer and skip the tracks that a strap of that layer covers, with two
# pitches of clearance.
proc place_edge_group {pins edge layer_name center step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set die [$block getDieArea]
  set horizontal [expr {$edge in {west east}}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]

  # Collect the strap spans of the layer
  set clearance [expr {2 * [$layer getPitch]}]
  set blocked {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          lappend blocked [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
        }
      }
    }
  }

  # Keep every step-th free track
  set low [expr {($horizontal ? [$die yMin] : [$die xMin]) + 4 * $clearance}]
  set high [expr {($horizontal ? [$die yMax] : [$die xMax]) - 4 * $clearance}]
  set free {}
  set count 0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set covered 0
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set covered 1
        break
      }
    }
    if {!$covered && [incr count] % $step == 1 % $step} {
      lappend free $track
    }
  }

  # Take the run of tracks nearest the center
  set target [expr {round($center * $dbu)}]
  set nearest [lsort -integer -command [list apply {{target a b} {
    expr {abs($a - $target) - abs($b - $target)}
  }} $target] $free]
  if {[llength $nearest] < [llength $pins]} {
    error "pins: only [llength $nearest] free tracks on $layer_name for [llength $pins] pins"
  }
  set chosen [lsort -integer [lrange $nearest 0 [expr {[llength $pins] - 1}]]]

  # Place in bus order
  set width [expr {double([$layer getWidth]) / $dbu}]
  foreach pin $pins track $chosen {
    set along [expr {double($track) / $dbu}]
    switch $edge {
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
    }
    set size [expr {$horizontal ? [list 0.2 $width] : [list $width 0.2]}]
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
  }
  puts [format "pins: %d on the %s edge (%s) from %.3f to %.3f um" [llength $pins] $edge $layer_name \
    [expr {double([lindex $chosen 0]) / $dbu}] [expr {double([lindex $chosen end]) / $dbu}]]
}

# List the ports of an interface in bus order
proc interface_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Find the east edge of the SRAM band
set pin_block [ord::get_db_block]
set pin_dbu [$pin_block getDbUnitsPerMicron]
set band_east 0
foreach inst [$pin_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_east [expr {max($band_east, [[$inst getBBox] xMax])}]
  }
}
if {!$band_east} {
  error "pins: no SRAM found"
}
set pin_core [$pin_block getCoreArea]
set core_mid_y [expr {([$pin_core yMin] + [$pin_core yMax]) / 2.0 / $pin_dbu}]
set logic_mid_x [expr {($band_east + [$pin_core xMax]) / 2.0 / $pin_dbu}]

# Samples and neighbor bits at the channel's mid height
# M6 passes over column A, whose obstruction ends at M4, into the channel.
place_edge_group [interface_ports {smp_valid smp_ready smp_data* nbr_valid nbr_ready nbr_data*}] west \
  $pin_layer_west $core_mid_y $pin_step_west

# Detector at the middle of the east edge, where the queue's fence is centered
place_edge_group [interface_ports {det_valid det_ready det_data*}] east $pin_layer_east $core_mid_y $pin_step_east

# APB, interrupt, scan, clocks and resets over the logic east of the band
place_edge_group [interface_ports {scan_in* scan_en apb_* clk rst_n pclk presetn irq scan_out*}] north \
  $pin_layer_north $logic_mid_x $pin_step_north

# Check that every pin is placed
foreach bterm [$pin_block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] is not placed"
  }
}
