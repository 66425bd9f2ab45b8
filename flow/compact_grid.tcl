# Power grid of the compact derivative

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Center a strap pattern on the core
# A pair is a VDD and a VSS strap with the spacing between them. The offset leaves equal room before the first
# pair and after the last, in steps of 4 nm.
proc centered_offset {extent width spacing pitch} {
  set pair [expr {2 * $width + $spacing}]
  set count [expr {int(floor(($extent - $pair) / $pitch)) + 1}]
  set offset [expr {($extent - ($count - 1) * $pitch - $pair) / 2.0}]
  set offset [expr {round($offset / 0.004) * 0.004}]
  puts [format "grid: %d pairs at %.3f um pitch, first at %.3f um" $count $pitch $offset]
  return $offset
}
set grid_core [ord::get_db_core]
set grid_width [expr {double([$grid_core dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set grid_height [expr {double([$grid_core dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]

# Core grid
# M8 and M9 straps are the block's supply pins, where the top's grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 \
  -offset [centered_offset $grid_width 0.544 0.48 10.8]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 \
  -offset [centered_offset $grid_height 1.6 1.6 21.6]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 \
  -offset [centered_offset $grid_width 1.6 1.6 21.6]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upper vias at a wider cut pitch
# The default arrays above M6 break the cut spacing of V6, V7 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The SRAMs are found by their masters, whose supply pins run east-west on M4 and are crossed by the core's M5
# straps.
set grid_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $grid_macros [$master getName]] < 0} {
    lappend grid_macros [$master getName]
  }
}
if {![llength $grid_macros]} {
  error "grid: no SRAM found"
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $grid_macros \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
