# Worst path by class

source flow/settings.tcl

set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set def_file $::env(PATHS_DEF)
set spef_file $::env(PATHS_SPEF)
set out_base $::env(PATHS_OUT)
set sdc_dir constraints
if {[info exists ::env(PATHS_SDC_DIR)]} {
  set sdc_dir $::env(PATHS_SDC_DIR)
}
set sdc_file $sdc_dir/itic_$mode.sdc

# Choose the check of the corner
set checks {SS max FF min}
if {![dict exists $checks $corner] || $mode ni {func shift}} {
  puts "paths: FAIL no check for corner $corner in mode $mode"
  exit 1
}
set check [dict get $checks $corner]
set check_name [dict get {max setup min hold} $check]

# Classes
# Each class has a mode, a name and a list of queries, each a pair of start and end groups.
# A group is empty, endpoints, ports, registers (a pattern on the instance name), sram, clock or pins.
set lane {registers {^g_lane\[\d+\]\.u_lane\.}}
set updater {registers {^u_updater\.}}
set classes [list \
  func "det_ready into the output stage" [list [list {ports det_ready} endpoints]] \
  func "det_valid and det_data out" [list [list {} {ports {det_valid det_data[*]}}]] \
  func "Sample and neighbor inputs" [list [list {ports {smp_valid smp_data[*] nbr_valid nbr_data[*]}} endpoints]] \
  func "Sample and neighbor ready outputs" [list [list {} {ports {smp_ready nbr_ready}}]] \
  func "SRAM read to capture" [list [list sram endpoints]] \
  func "Registers to SRAM inputs" [list [list {} sram]] \
  func "Coefficient broadcast to the lanes" [list [list {registers {^u_coef_bank\.}} $lane]] \
  func "Lane trees" [list [list $lane $lane]] \
  func "Residual broadcast to the correlator" [list [list $lane {registers {^u_correlator\.}}]] \
  func "Updater" [list [list $updater endpoints] [list {} $updater]] \
  func "APB crossing between clk and pclk" [list [list {clock clk} {clock pclk}] [list {clock pclk} {clock clk}]] \
  func "APB ports" [list [list {ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}} endpoints] \
    [list {} {ports {apb_prdata[*] apb_pready apb_pslverr}}]] \
  func "Every path" [list [list {} {}]] \
  shift "Scan shift" [list [list {} {pins */SI}] [list {} {ports scan_out[*]}]] \
  shift "Every path" [list [list {} {}]] \
]

# Add the class of the CLIP ECO's registers on its layout
if {[info exists ::env(PATHS_ECO)] && $::env(PATHS_ECO) eq "clip"} {
  set clip {registers {^u_(output_queue|regfile)\.clip_}}
  lappend classes func "CLIP count and register" [list [list {} $clip] [list $clip endpoints]]
}

# The constraints cut hold between the two clocks, because the synchronizers absorb it.
set hold_cut {"APB crossing between clk and pclk"}

# Check the inputs
set liberty_files [corner_libs $corner]
foreach path [concat $def_file $spef_file $sdc_file $tech_lef $cell_lefs $macro_lefs $liberty_files] {
  if {![file readable $path]} {
    puts "paths: FAIL missing $path"
    exit 1
  }
}
suppress_message ORD 2011
suppress_message STA 1212

# Copy the flop libraries without the clock gates' enable condition
# The stock views put a condition on ENA and SE on the first falling arc from CLK to GCLK. With
# scan_en held at 1 the timer then drops paths launched behind the gates (scan_out[1] had no path
# at all), so the condition is removed in a copy, as in the sign-off's own copy.
set liberty_dir $out_base.liberty
file mkdir $liberty_dir
set read_files {}
foreach lib $liberty_files {
  if {![string match *_SEQ_* [file tail $lib]]} {
    lappend read_files $lib
    continue
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set removed [regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
  if {$removed == 0} {
    puts "paths: FAIL no clock gate condition found in $lib"
    exit 1
  }
  set copy $liberty_dir/[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  puts "paths: $removed clock gate conditions removed from [file tail $lib]"
  lappend read_files $copy
}

# Read the layout and the corner
puts "paths: reading $def_file at $corner"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $read_files {
  read_liberty $lib
}
read_def $def_file

# Read the parasitics ahead of the constraints, because the port budgets count from
# the mean clock arrival, which the constraints measure when they are read.
puts "paths: reading $spef_file"
read_spef $spef_file
report_parasitic_annotation

# Read the constraints with the clocks propagated
puts "paths: reading $sdc_file"
set clock_tree_built 1
read_sdc $sdc_file
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    puts "paths: FAIL clock [get_name $clock] is not propagated"
    exit 1
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Sort the flops from the SRAMs
set flops {}
set srams {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] in $macro_names} {
    lappend srams $cell
  } else {
    lappend flops $cell
  }
}
set gates [get_cells -filter "ref_name =~ ICG*" *]
puts "paths: [llength $flops] flops, [llength $gates] clock gates and [llength $srams] SRAMs"
if {[llength $srams] != 6} {
  puts "paths: FAIL expected 6 SRAMs"
  exit 1
}

# Collect the data pins of each instance
# Functional classes end at these pins. The scan input and enable are left out, because the
# scan flops check them in every mode and a scan hop would hide the functional path.
set data_pins [dict create]
foreach pin [get_pins -of_objects [concat $flops $gates $srams]] {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_clock] || [get_property $pin is_register_clock]
      || [get_property $pin lib_pin_name] in {SI SE}} {
    continue
  }
  set pin_name [get_full_name $pin]
  dict lappend data_pins [string range $pin_name 0 [string last / $pin_name]-1] $pin
}
set functional_outputs [lmap port [all_outputs] { if {[string match scan_out* [get_full_name $port]]} continue; set port }]

# Turn a group into the objects of -from or -to
proc group_objects {group side} {
  global flops gates srams data_pins functional_outputs
  lassign $group kind value
  switch $kind {
    endpoints { return [concat [join [dict values $data_pins]] $functional_outputs] }
    ports { return [get_ports -quiet $value] }
    clock { return [get_clocks -quiet $value] }
    pins { return [get_pins -quiet $value] }
    sram { set cells $srams }
    registers {
      set cells [lmap cell [concat $flops $gates] { if {![regexp $value [get_full_name $cell]]} continue; set cell }]
    }
    default { error "unknown group $kind" }
  }
  if {$side eq "-from"} {
    return [lmap cell $cells { if {$cell in $gates} continue; set cell }]
  }
  set pins {}
  foreach cell $cells {
    if {[dict exists $data_pins [get_full_name $cell]]} {
      lappend pins {*}[dict get $data_pins [get_full_name $cell]]
    }
  }
  return $pins
}

proc is_sram_pin {pin} {
  global macro_names
  if {[get_property $pin is_port]} {
    return 0
  }
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names}]
}

# Find the worst path of a class as slack, startpoint and endpoint, or an empty list
# A path end lives only until the next search, so its figures are read at once.
proc worst_path {queries check} {
  set worst {}
  foreach query $queries {
    set options {}
    foreach side {-from -to} group $query {
      if {$group eq ""} {
        continue
      }
      set objects [group_objects $group $side]
      if {![llength $objects]} {
        return -code error "no object matches [lindex $group 0] [lindex $group 1]"
      }
      lappend options $side $objects
    }
    foreach path_end [find_timing_paths -path_delay $check {*}$options -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_property $path_end startpoint] [get_property $path_end endpoint]]
      }
    }
  }
  return $worst
}

# Time every class of the mode
set report_file $out_base.rpt
set result_file $out_base.tsv
file delete $report_file $result_file
set results [open $result_file.next w]
set failures 0
foreach {class_mode name queries} $classes {
  if {$class_mode ne $mode} {
    continue
  }
  if {[catch {worst_path $queries $check} worst]} {
    puts "paths: FAIL $name: $worst"
    incr failures
    continue
  }

  # Show that a class without hold checks still matches paths
  if {$worst eq "" && $check eq "min" && $name in $hold_cut} {
    if {[worst_path $queries max] eq ""} {
      puts "paths: FAIL $name: no path"
      incr failures
    } else {
      puts "paths: $name: hold cut by the constraints"
      puts $results [join [list $corner $mode $check_name $name cut - - 0] \t]
    }
    continue
  }
  if {$worst eq ""} {
    puts "paths: FAIL $name: no path"
    incr failures
    continue
  }

  lassign $worst slack start_pin end_pin
  set slack [format %.1f $slack]
  set start [get_full_name $start_pin]
  if {![get_property $start_pin is_port]} {
    set start [get_full_name [get_cells -of_objects $start_pin]]
  }
  set estimate [expr {[string match *SRAM* $name] || [is_sram_pin $start_pin] || [is_sram_pin $end_pin]}]
  puts "paths: $name: $slack ps from $start to [get_full_name $end_pin][expr {$estimate ? " (SRAM estimate)" : ""}]"
  puts $results [join [list $corner $mode $check_name $name $slack $start [get_full_name $end_pin] $estimate] \t]

  # Report the path in full
  set handle [open $report_file a]
  puts $handle "Class: $name\n"
  close $handle
  report_checks -path_delay $check -from $start_pin -to $end_pin -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report_file
}
close $results

if {$failures} {
  file delete $result_file.next
  puts "paths: FAIL $failures classes at $corner in $mode"
  exit 1
}
file rename -force $result_file.next $result_file
puts "paths: every class of $mode timed at $corner"
