# Platform files for scripts outside the layout tool

source [file join [file dirname [info script]] settings.tcl]
switch [lindex $argv 0] {
  libs { puts [join [corner_libs [lindex $argv 1]] " "] }
  lefs { puts [join [concat $tech_lef $cell_lefs $macro_lefs] " "] }
  gds { puts [join $cell_gds " "] }
  lyt { puts $platform_dir/KLayout/asap7.lyt }
}
