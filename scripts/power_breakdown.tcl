# Standard-cell power breakdown

source [file join [file dirname [info script]] clock_trace.tcl]
source [file join [file dirname [info script]] read_libraries.tcl]

set def_file $::env(BREAKDOWN_DEF)
set saif_file $::env(BREAKDOWN_SAIF)
set units_file $::env(BREAKDOWN_UNITS)
set out_file $::env(BREAKDOWN_OUT)
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "breakdown: FAIL $message"
}

foreach path [list $def_file $saif_file $units_file flow/spare_settings.tcl] {
  if {![file readable $path]} {
    puts "breakdown: FAIL cannot read $path"
    exit 1
  }
}
source flow/spare_settings.tcl
suppress_message ORD 2011
suppress_message STA 1212

# Read the layout at the typical corner
puts "breakdown: reading $def_file"
read_library_lefs
read_corner_liberty tt
read_def $def_file
read_sdc constraints/itic_func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Read the unit of each cell
# The unit list comes from the unit boxes of the same layout, which assign the unnamed logic by connection.
set unit_of [dict create]
set handle [open $units_file]
while {[gets $handle line] >= 0} {
  if {[llength $line] == 2} {
    dict set unit_of [lindex $line 0] [lindex $line 1]
  }
}
close $handle
puts "breakdown: [dict size $unit_of] cells with a unit"

# Read the pin activity of the power check
read_saif -scope itic_tb/dut $saif_file
report_activity_annotation > [file rootname $out_file].annotation.rpt

# Spares in use
set used_spares [dict create]
foreach inst [$block getInsts] {
  set spare [spare_name [$inst getName]]
  if {![llength $spare] || [lindex $spare 1] eq $spare_tie_type} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [reaches_logic [$iterm getNet]]} {
      dict set used_spares [$inst getName] 1
    }
  }
}

# Group of a cell
# Clock cells are found by what they drive, repair cells by the names that the repair gives them, and the
# rest of the logic by unit.
proc cell_group {inst} {
  global unit_of used_spares spare_tie_type
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[llength [spare_name $name]] && ![dict exists $used_spares $name]} {
    return spares
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    return fill_taps
  }
  if {[is_clock_gate $master_name]} {
    return clock_gates
  }
  if {[is_flop $master_name]} {
    return flops
  }
  set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "other"}]
  if {$unit eq "clock"} {
    return clock_buffers
  }
  if {[regexp {^hold\d+$} $name]} {
    return hold_buffers
  }
  if {[regexp {^(input|output)\d+$} $name]} {
    return port_buffers
  }
  if {[regexp {^(rebuffer|split|wire|load_slew|max_length)\d+$} $name]} {
    return repair_buffers
  }
  if {$unit eq "scan"} {
    return scan_network
  }
  return logic_$unit
}

# Vt flavor and drive of a master
proc flavor {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    return [dict get {SL SLVT L LVT R RVT} $vt]
  }
  return other
}
proc drive {master_name} {
  if {[regexp {x(\d+)(p(\d+))?_ASAP7} $master_name -> whole - fraction]} {
    return [expr {$fraction eq "" ? "x$whole" : "x${whole}p$fraction"}]
  }
  return other
}

# Power of every standard cell
set scene [sta::cmd_scene]
set totals [dict create]
proc add {key internal switching leakage} {
  global totals
  if {![dict exists $totals $key]} {
    dict set totals $key [list 0 0.0 0.0 0.0]
  }
  lassign [dict get $totals $key] count sum_internal sum_switching sum_leakage
  dict set totals $key [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
    [expr {$sum_leakage + $leakage}]]
}
set flops {}
set cell_count 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  set group [cell_group $inst]
  add group/$group $internal $switching $leakage
  add total $internal $switching $leakage
  if {$group ni {fill_taps spares}} {
    add vt/[flavor $master_name] $internal $switching $leakage
    add drive/[drive $master_name] $internal $switching $leakage
    incr cell_count
  }
  if {$group eq "flops"} {
    lappend flops $cell
  }
}

# Check the sum against the timer's own total
lassign [sta::design_power $scene] \
    total_internal total_switching total_leakage total \
    seq_internal seq_switching seq_leakage sequential \
    comb_internal comb_switching comb_leakage combinational \
    clock_internal clock_switching clock_leakage clock \
    macro_internal macro_switching macro_leakage macro
set cells_w [expr {$sequential + $combinational + $clock}]
lassign [dict get $totals total] count sum_internal sum_switching sum_leakage
set sum_w [expr {$sum_internal + $sum_switching + $sum_leakage}]
puts [format "breakdown: standard cells %.3f mW by the timer, %.3f mW summed over %d cells" \
  [expr {1000.0 * $cells_w}] [expr {1000.0 * $sum_w}] $count]
if {abs($sum_w - $cells_w) > 1e-4 * $cells_w} {
  fail "the cells add up to [format %.4f [expr {1000.0 * $sum_w}]] mW, not the timer's [format %.4f [expr {1000.0 * $cells_w}]] mW"
}

# Split the flops into clock pin and data side
# With the data pins and outputs held still, a flop's power is what its clock alone costs. The rest is the data
# side: captured changes and the output net.
set quiet_pins {}
foreach cell $flops {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend quiet_pins $pin
    }
  }
}
set before 0.0
foreach cell $flops {
  set before [expr {$before + [lindex [sta::instance_power $cell $scene] 3]}]
}
set_power_activity -pins $quiet_pins -activity 0 -duty 0
foreach cell $flops {
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  add flop_part/clock_pins $internal $switching $leakage
  set name [[sta::sta_to_db_inst $cell] getName]
  set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "other"}]
  add flop_clock/$unit $internal $switching $leakage
}
lassign [dict get $totals group/flops] - flop_internal flop_switching flop_leakage
lassign [dict get $totals flop_part/clock_pins] - clock_internal clock_switching clock_leakage
add flop_part/data_side [expr {$flop_internal - $clock_internal}] [expr {$flop_switching - $clock_switching}] \
  [expr {$flop_leakage - $clock_leakage}]
puts [format "breakdown: flops %.3f mW, of which %.3f mW with their data held still" [expr {1000.0 * $before}] \
  [expr {1000.0 * ($clock_internal + $clock_switching + $clock_leakage)}]]

# Write the table
set handle [open $out_file w]
puts $handle "key\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach key [lsort [dict keys $totals]] {
  lassign [dict get $totals $key] count internal switching leakage
  set line [format "%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $key $count [expr {1000.0 * $internal}] [expr {1000.0 * $switching}] \
    [expr {1000.0 * $leakage}] [expr {1000.0 * ($internal + $switching + $leakage)}]]
  puts $handle $line
  puts "breakdown: [string map {\t " "} $line]"
}
close $handle
puts "breakdown: wrote $out_file"

if {$failures} {
  puts "breakdown: FAIL $failures problems"
  exit 1
}
puts "breakdown: PASS"
