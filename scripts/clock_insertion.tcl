# Clock insertion delay at one corner

source scripts/read_libraries.tcl

set corner $::env(DOC_CORNER)
set def_file $::env(DOC_DEF)
set spef_file $::env(DOC_VIEWS)/itic_$corner.spef
set out_file $::env(DOC_OUT)

# Check the inputs
foreach path [list $def_file $spef_file] {
  if {![file readable $path]} {
    puts "doc: FAIL cannot read $path"
    exit 1
  }
}

# Read the routed block and its parasitics
puts "doc: reading $def_file at corner $corner"
read_library_lefs
read_def $def_file
read_corner_liberty $corner
read_spef $spef_file
set_cmd_units -time ps -capacitance fF

# Propagate both clocks from an ideal edge at the pins
# No derate is set, so early and late arrivals are the same.
create_clock -name clk -period 889 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [all_clocks]

# Collect the arrival at every flop
set out [open $out_file w]
foreach clock {clk pclk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    puts "doc: FAIL no flop is clocked by $clock"
    exit 1
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set line [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $clock $corner [llength $arrivals] \
    [lindex $sorted 0] $mean [lindex $sorted end]]
  puts $out $line
  puts "doc: insertion $line"
}
close $out
