# Pin placement

# Place a group of pins on one edge, centered on a point along it. Pins take every
# second track of the layer and skip the tracks that the layer's straps cover.
proc place_pin_group {pins edge layer_name center} {
  global block dbu
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set die [$block getDieArea]
  set horizontal [expr {$edge eq "west" || $edge eq "east"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]

  # Collect strap spans on this layer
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

  # Keep free tracks, every second one
  set low [expr {$horizontal ? [$die yMin] : [$die xMin]}]
  set high [expr {$horizontal ? [$die yMax] : [$die xMax]}]
  set free {}
  set skip 0
  foreach track $tracks {
    if {$track < $low + 4 * $clearance || $track > $high - 4 * $clearance} {
      continue
    }
    set covered 0
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    if {[incr skip] % 2} {
      lappend free $track
    }
  }

  # Take the tracks nearest the center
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
  set depth 0.2
  foreach pin $pins track $chosen {
    set along [expr {double($track) / $dbu}]
    switch $edge {
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
    }
    set size [expr {$horizontal ? [list $depth $width] : [list $width $depth]}]
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
  }
  puts "pins: [llength $pins] on the $edge edge ($layer_name) around $center um"
}

# Order the ports of an interface
proc port_names {patterns} {
  global block
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Centers of the interface groups
# West and east pins sit at the mid height of the SRAM columns and of the output
# queue. North pins sit over the middle of the logic east of the SRAM band.
set core [$block getCoreArea]
set mid_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set band_east [expr {$column_c + $neighbor_w}]
set mid_x [expr {($band_east + double([$core xMax]) / $dbu) / 2.0}]

# Samples and neighbor bits
# M6 passes over the SRAMs, whose obstruction ends at M4.
place_pin_group [port_names {smp_valid smp_ready smp_data* nbr_valid nbr_ready nbr_data*}] west $pin_layer_west $mid_y

# Detector
place_pin_group [port_names {det_valid det_ready det_data*}] east $pin_layer_east $mid_y

# APB, interrupt, scan, clocks and resets
place_pin_group [port_names {scan_in* scan_en apb_* clk rst_n pclk presetn irq scan_out*}] north $pin_layer_north $mid_x

# Check that every pin is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] is not placed"
  }
}
