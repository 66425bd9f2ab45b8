# Written constraints in a fresh session

source scripts/read_libraries.tcl
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
set netlist_file $views_dir/$design.v
set spef_file $views_dir/${design}_$corner.spef
set sdc_file $views_dir/${design}_${mode}_$corner.sdc
set figures_file $views_dir/${design}_${mode}_$corner.figures
set label "sdc $mode $corner"

# Allow for rounding only
# The session runs in the same timer as the flow, so any larger gap comes from
# the written constraints.
set wns_tolerance 0.01

foreach path [list $netlist_file $spef_file $sdc_file $figures_file] {
  if {![file readable $path]} {
    puts "views: FAIL $label cannot read $path"
    exit 1
  }
}

# Refuse constraints that need the mean arrival procedures
set handle [open $sdc_file]
set text [read $handle]
close $handle
set leaning [regexp -all -line {^\s*source\s|sdc\.tcl|mean_arrival|mean_clock_arrival} $text]
if {$leaning} {
  puts "views: FAIL $label $sdc_file sources a file or calls the mean arrival procedures on $leaning lines"
  exit 1
}

# Read the flow's figures
set flow_figures {}
set handle [open $figures_file]
while {[gets $handle line] >= 0} {
  if {[llength $line] == 2} {
    dict set flow_figures {*}$line
  }
}
close $handle
foreach name {setup_wns hold_wns} {
  if {![dict exists $flow_figures $name]} {
    puts "views: FAIL $label no $name in $figures_file"
    exit 1
  }
}

# Read the routed netlist, the constraints and the parasitics
puts "views: $label reading $netlist_file, $sdc_file and $spef_file"
read_library_lefs
read_corner_liberty $corner
read_verilog $netlist_file
link_design $design
if {[catch {read_sdc $sdc_file} message]} {
  puts "views: FAIL $label $sdc_file does not read: $message"
  exit 1
}
read_spef $spef_file
if {[info commands at_mean_arrival] ne ""} {
  puts "views: FAIL $label the mean arrival procedures were loaded"
  exit 1
}

# Compare the worst slacks with the flow's
set failures 0
foreach {name side} {setup_wns max hold_wns min} {
  set wns [expr {1e12 * [sta::worst_slack_cmd $side]}]
  set flow_wns [dict get $flow_figures $name]
  set passed [expr {abs($wns - $flow_wns) <= $wns_tolerance}]
  if {!$passed} {
    incr failures
  }
  puts [format "views: %s %s %s %.3f ps, the flow's %.3f ps (within %.2f ps)" [expr {$passed ? "PASS" : "FAIL"}] \
    $label $name $wns $flow_wns $wns_tolerance]
}

if {$failures} {
  exit 1
}
puts "views: PASS $label"
