# Picture of a layout stage

source [file join [file dirname [info script]] settings.tcl]
set stage_dir $::env(BUILD_DIR)/$::env(PICTURE_STAGE)

# Read the stage's design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $stage_dir/$::env(DESIGN).def

# Draw cells, macros and pins without the power grid
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $stage_dir/$::env(DESIGN).png
