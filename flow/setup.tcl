# Design setup

source [file join [file dirname [info script]] settings.tcl]
set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN)
set_thread_count $::env(FLOW_THREADS)

# Read technology, cells and macros
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Read the slow and fast corners, or the one corner of a view
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs [dict get $corner_lib_names $corner]] {
    read_liberty -corner $corner $lib
  }
}

# Read the design
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_verilog $design_input
  link_design $design
}

# Read constraints
puts "setup: constraints $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)

# Set wire values
# M8 and M9 take the resistance of the extraction rules, because the platform
# gives them none and the drop analysis stops there.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use_cells

# Keep signals off M8 and M9
if {[file extension $design_input] eq ".odb"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
