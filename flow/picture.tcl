# Picture of the placed layout

source [file join [file dirname [info script]] settings.tcl]
set place_dir $::env(BUILD_DIR)/place

# Read the placed design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $place_dir/$::env(DESIGN).def

# Draw cells, macros and pins without the power grid
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $place_dir/$::env(DESIGN).png
