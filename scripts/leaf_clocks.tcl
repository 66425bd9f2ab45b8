# Arrival and slew on clock leaf nets

source scripts/read_libraries.tcl

set corner $::env(LEAF_CORNER)
set def_file $::env(LEAF_DEF)
set spef_file $::env(LEAF_SPEF)
set out_file $::env(LEAF_OUT)

# Check the inputs
foreach path [list $def_file $spef_file] {
  if {![file readable $path]} {
    puts "leaves: FAIL cannot read $path"
    exit 1
  }
}

# Read the routed block and its parasitics
puts "leaves: reading $def_file at corner $corner"
read_library_lefs
read_def $def_file
read_corner_liberty $corner
read_spef $spef_file
set_cmd_units -time ps -capacitance fF

# Propagate both clocks from an ideal edge at the pins
create_clock -name clk -period 889 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [all_clocks]

# Collect the flops' clock pins by leaf net
# The pins come from the register list, because a net's own pin list crashes the timer here.
set sinks [dict create]
foreach clock {clk pclk} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set net [$pin net]
    if {$net ne "NULL"} {
      dict lappend sinks [get_full_name $net] [list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
  }
}

# Give each leaf's sinks, their spread of arrival and their worst slew
set out [open $out_file w]
puts $out "net\tcorner\tsinks\tarrival_min_ps\tarrival_max_ps\tskew_ps\tslew_max_ps"
set failed 0
foreach name $::env(LEAF_NETS) {
  if {![dict exists $sinks $name]} {
    puts "leaves: FAIL no flop on a net $name in $def_file"
    set failed 1
    continue
  }
  set arrivals [lsort -real [lmap sink [dict get $sinks $name] { lindex $sink 0 }]]
  set slews [lmap sink [dict get $sinks $name] { lindex $sink 1 }]
  set line [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $name $corner [llength $arrivals] [lindex $arrivals 0] \
    [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [lindex [lsort -real $slews] end]]
  puts $out $line
  puts "leaves: $line"
}
close $out
exit $failed
