# Constraints and timing of one mode and corner

set design_input $::env(BUILD_DIR)/final/$::env(DESIGN).odb
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out_dir $build_dir/views
set spef $out_dir/${design}_$corner.spef

# Read the corner's parasitics before the port budgets
# The mean clock arrival is then taken on extracted wires, as sign-off takes it.
# The SPEF is read again because a load set after it is timed without wires.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $spef

# Time the mode
report_checks -path_delay min_max -group_path_count 3 > $out_dir/timing_${mode}_$corner.rpt
set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "views: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup_wns $hold_wns]

# Record the slacks and each clock's reference register
# The port budgets count from the register's late arrival in setup and its early
# arrival in hold, so an integrator adds these to the budgets at the clock pin.
set figures [open $out_dir/${design}_${mode}_$corner.figures w]
puts $figures [format "setup_wns %.3f\nhold_wns %.3f" $setup_wns $hold_wns]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] end]
  with_output_to_variable text [list report_arrival -digits 3 $reference]
  if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising arrival of $name at [get_full_name $reference]"
  }
  puts $figures "reference $name [get_full_name $reference] $early $late"
  puts "views: $mode $corner $name reference [get_full_name $reference] early $early ps, late $late ps"
}
close $figures

# Write the constraints as plain commands
# Every port delay is written with its reference register, so the file reads
# without the procedures that find the mean clock arrival. The unit line goes first
# because the writer leaves it out.
set sdc_file $out_dir/${design}_${mode}_$corner.sdc
write_sdc $sdc_file.body
set body [open $sdc_file.body]
set text [read $body]
close $body
file delete $sdc_file.body
set sdc [open $sdc_file w]
puts $sdc "set_units -time ps -capacitance fF"
puts -nonewline $sdc $text
close $sdc
