# Port slacks of the routed block

source scripts/read_libraries.tcl
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set out_dir $::env(VIEWS_CHECK_DIR)
set netlist_file $views_dir/$design.v
set spef_file $views_dir/${design}_$corner.spef
set sdc_file $views_dir/${design}_func_$corner.sdc
set ports_file $out_dir/block_$corner.tsv

foreach path [list $netlist_file $spef_file $sdc_file] {
  if {![file readable $path]} {
    puts "views: FAIL block $corner cannot read $path"
    exit 1
  }
}
file mkdir $out_dir

# Time the block as its sign-off does
puts "views: block $corner timing $netlist_file with $sdc_file and $spef_file"
read_library_lefs
read_corner_liberty $corner
read_verilog $netlist_file
link_design $design
read_sdc $sdc_file
read_spef $spef_file
puts [format "views: block %s setup WNS %.3f ps, hold WNS %.3f ps" $corner \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Write each port bit's worst setup and hold slack
set handle [open $ports_file w]
foreach port [get_ports *] {
  set bits [list $port]
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [$members next]
    }
    $members finish
  }
  foreach bit $bits {
    set direction [get_property $bit direction]

    # Count a port without a cell on its net as untimed, because the timer
    # gives such a port a slack all the same. An unconstrained port reads as an
    # infinite slack.
    set cells [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $bit]]]
    set slacks {}
    foreach side {max min} {
      set slack [get_property $bit slack_$side]
      lappend slacks [expr {[llength $cells] && abs($slack) < 1e9 ? [format %.3f $slack] : "none"}]
    }
    puts $handle [join [list [get_full_name $bit] $direction {*}$slacks] \t]
  }
}
close $handle
puts "views: block $corner port slacks in $ports_file"
