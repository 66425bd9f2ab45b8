# Block views read back as a macro

source flow/settings.tcl
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set out_dir $::env(VIEWS_CHECK_DIR)
set lef_file $views_dir/$design.lef
set model_file $views_dir/${design}_$corner.lib
set figures_file $views_dir/${design}_func_$corner.figures
set block_file $out_dir/block_$corner.tsv
set signoff_file $::env(SIGNOFF_TIMING)/func/[string toupper $corner]/sta.tsv
set label "wrapper $corner"

# Set the specification's interface budgets
# Each class lists its clock, its budget in ps each way and its ports. The
# hold budget is 0 ps on every port.
set classes {
  det_in   clk  578  input  {det_ready}
  det_out  clk  578  output {det_valid det_data[*]}
  west_in  clk  400  input  {smp_valid smp_data[*] nbr_valid nbr_data[*]}
  west_out clk  400  output {smp_ready nbr_ready}
  apb_in   pclk 2500 input  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  apb_out  pclk 2500 output {apb_prdata[*] apb_pready apb_pslverr}
  irq_out  clk  445  output {irq}
}
set unbudgeted {clk pclk rst_n presetn scan_en scan_in* scan_out*}
set periods [list clk [expr {round(1000.0 * $::env(CLK_PERIOD_NS))}] pclk 5000]

# Set the tolerances
# Against the flat timing of the same views the model may be pessimistic by a
# few ps, which costs margin at the top, but barely optimistic, which would hide
# a miss there. Against the sign-off the wrapper also carries the sign-off's own
# extraction and its own reference register, which moved class slacks by up to
# 7.4 ps at SS.
set optimism_tolerance 1.0
set pessimism_tolerance 6.0
set signoff_tolerance 10.0

set failures 0
proc judge {passed text} {
  global failures label
  if {!$passed} {
    incr failures
  }
  puts "views: [expr {$passed ? "PASS" : "FAIL"}] $label $text"
}

foreach path [list $lef_file $model_file $figures_file $block_file $signoff_file] {
  if {![file readable $path]} {
    puts "views: FAIL $label cannot read $path"
    exit 1
  }
}
file mkdir $out_dir

# Read the reference registers' arrivals
set arrivals {}
set handle [open $figures_file]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "reference"} {
    lassign $line - clock pin early late
    dict set arrivals $clock [list $early $late]
  }
}
close $handle
foreach clock [dict keys $periods] {
  if {![dict exists $arrivals $clock]} {
    puts "views: FAIL $label no reference register of $clock in $figures_file"
    exit 1
  }
}

# Read the abstract and collect its signal pins
read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "views: FAIL $label $lef_file has no macro $design"
  exit 1
}
set lef_pins {}
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  lappend lef_pins $name
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict set buses $base direction $direction
    dict set buses $base bits $bit 1
  } else {
    dict set buses $name direction $direction
  }
}

# Match the model's pins with the abstract's
foreach lib [corner_libs [dict get $corner_lib_names $corner]] {
  read_liberty $lib
}
read_liberty $model_file
set model_cell [get_lib_cells -quiet */$design]
if {![llength $model_cell]} {
  puts "views: FAIL $label $model_file has no cell $design"
  exit 1
}
set model_pins [lmap pin [get_lib_pins -of_objects $model_cell] {
  set name [get_name $pin]
  if {[dict exists $buses $name] && [dict exists $buses $name bits]} continue
  set name
}]
set unmatched [concat [lmap name $lef_pins { if {$name in $model_pins} continue; set name }] \
  [lmap name $model_pins { if {$name in $lef_pins} continue; set name }]]
judge [expr {![llength $unmatched]}] [string trim \
  "pins: [llength $lef_pins] in the abstract, [llength $model_pins] in the model, [llength $unmatched] unmatched [lrange $unmatched 0 9]"]

# Write the wrapper netlist
set netlist_file $out_dir/wrapper_$corner.v
set handle [open $netlist_file w]
puts $handle "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
dict for {name entry} $buses {
  set range ""
  if {[dict exists $entry bits]} {
    set bits [lsort -integer [dict keys [dict get $entry bits]]]
    set range "\[[lindex $bits end]:[lindex $bits 0]\] "
  }
  puts $handle "  [dict get $entry direction] $range$name;"
}
set connections [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }]
puts $handle "  $design u_$design ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $netlist_file
link_design ${design}_wrapper

# Create the clocks at the wrapper's ports
# The clocks are marked propagated, although no tree lies outside the block,
# because with an ideal clock the timer takes the model's own clock tree delays
# off its arcs, and the earliest and latest of those are no reference for a
# budget that counts from the mean arrival.
set_units -time ps -capacitance fF
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Drive and load the ports as the block's sign-off does
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate for on-chip variation
# The model's delay arcs are nominal and its checks already derated, so the
# wrapper derates as the chip level will.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Count the budgets from the reference register
# The block's sign-off offsets every port delay by the arrival of the register
# nearest the mean clock arrival, late in setup and early in hold. At the clock
# pin that arrival is added to an input's budget and taken from an output's.
set budgeted {}
foreach {class clock budget direction patterns} $classes {
  lassign [dict get $arrivals $clock] early late
  set ports [get_ports $patterns]
  foreach port $ports {
    dict set budgeted [get_full_name $port] $class
  }
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$budget + $late}] $ports
    set_input_delay -clock $clock -min $early $ports
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $late}] $ports
    set_output_delay -clock $clock -min [expr {-$early}] $ports
  }
}
write_sdc $out_dir/wrapper_$corner.sdc
set free [lmap name $lef_pins {
  if {[dict exists $budgeted $name]} continue
  set known 0
  foreach pattern $unbudgeted {
    if {[string match $pattern $name]} {
      set known 1
    }
  }
  if {$known} continue
  set name
}]
judge [expr {![llength $free]}] [string trim \
  "budgets: [dict size $budgeted] ports in a class, [llength $free] neither budgeted nor left free [lrange $free 0 9]"]

# Read the flat timing of the same views
set block {}
set handle [open $block_file]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name direction setup hold
  dict set block $name [list $setup $hold]
}
close $handle

# Read the block's sign-off
# Each endpoint's worst path gives the slack of its start, so an input port
# whose paths all end behind a worse path has no line of its own. Classes are
# therefore compared by their worst port.
set signoff {}
set handle [open $signoff_file]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields - side role - value endpoint startpoint
  set port [expr {[string match "output *" $role] ? $endpoint : $startpoint}]
  if {![dict exists $budgeted $port]} continue
  set key [list [dict get $budgeted $port] $side]
  set value [expr {1000.0 * $value}]
  if {![dict exists $signoff $key] || $value < [dict get $signoff $key]} {
    dict set signoff $key $value
  }
}
close $handle

# Compare each port with the flat timing
set wrapper_file [open $out_dir/wrapper_$corner.tsv w]
set worst {}
set mismatched {}
set unmatched {}
set largest 0.0
dict for {name class} $budgeted {
  if {![dict exists $block $name]} {
    lappend unmatched $name
    continue
  }
  set port [get_ports $name]
  set row [list $name $class]
  foreach side {max min} flat [dict get $block $name] {
    set slack [get_property $port slack_$side]
    set slack [expr {abs($slack) < 1e9 ? $slack : "none"}]
    lappend row [expr {$slack eq "none" ? $slack : [format %.3f $slack]}] $flat
    if {($slack eq "none") != ($flat eq "none")} {
      lappend unmatched $name
      continue
    }
    if {$slack eq "none"} continue
    set gap [expr {$slack - $flat}]
    set largest [expr {abs($gap) > abs($largest) ? $gap : $largest}]
    if {$gap > $optimism_tolerance || -$gap > $pessimism_tolerance} {
      lappend mismatched $name
    }
    set key [list $class $side]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $flat $name]
    }
  }
  puts $wrapper_file [join $row \t]
}
close $wrapper_file
set unmatched [lsort -unique $unmatched]
judge [expr {![llength $unmatched]}] [string trim \
  "ports: [llength $unmatched] without a match in the flat timing of the views [lrange $unmatched 0 9]"]
judge [expr {![llength $mismatched]}] [string trim [format \
  "ports: %d of %d outside %+.1f to %+.1f ps of the flat timing of the views, largest %+.2f ps %s" \
  [llength [lsort -unique $mismatched]] [dict size $budgeted] -$pessimism_tolerance $optimism_tolerance $largest \
  [lrange [lsort -unique $mismatched] 0 9]]]

# Compare each class with the sign-off
foreach {class clock budget direction patterns} $classes {
  foreach side {max min} check {setup hold} {
    set key [list $class $side]
    if {![dict exists $worst $key]} {
      judge 0 "$class $check: no timed port in the wrapper"
      continue
    }
    if {![dict exists $signoff $key]} {
      judge 0 "$class $check: no line in the sign-off's $signoff_file"
      continue
    }
    lassign [dict get $worst $key] slack flat name
    set reference [dict get $signoff $key]
    judge [expr {abs($slack - $reference) <= $signoff_tolerance}] [format \
      "%s %s: wrapper %.1f ps at %s, flat %.1f ps, sign-off %.1f ps, difference %+.1f ps (within %.0f ps)" \
      $class $check $slack $name $flat $reference [expr {$slack - $reference}] $signoff_tolerance]
  }
}

if {$failures} {
  puts "views: FAIL $label $failures failures"
  exit 1
}
puts "views: PASS $label"
