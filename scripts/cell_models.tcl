# Cell models for netlist simulation

# The kit ships behavioural models for its RVT cells only. The LVT and SLVT cells
# share their function, so each model is written again under the other flavors'
# names. The primitives inside are guarded by macros, so their copies are skipped.

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh scripts/cell_models.tcl OUTPUT_FILE"
  exit 2
}
set output_file [lindex $argv 0]

# Read the models
set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set sources [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_TT_*.v]]
lappend sources $model_dir/empty.v
if {[llength $sources] != 6} {
  puts stderr "cell models: FAIL, expected five model files and empty.v in $model_dir"
  exit 1
}
set text ""
foreach source $sources {
  set handle [open $source]
  append text [read $handle] "\n"
  close $handle
}
set module_count [regexp -all -line {^\s*module\s+\w+_ASAP7_75t_R\M} $text]

# Delay the flop and latch outputs by 10 ps
# With every cell at zero delay, a flop whose clock passes more buffers than its
# driver's would take the new data in the same time step. A clock-to-output
# delay keeps the data behind every clock edge, since the clock paths stay at zero.
set delayed_count [regsub -all {buf \((QN?), (int_fwire_IQN?)\)} $text {buf #(0.01) (\1, \2)} text]
if {$delayed_count < 20} {
  puts stderr "cell models: FAIL, only $delayed_count flop or latch outputs found to delay"
  exit 1
}

# Write one copy for each flavor
file mkdir [file dirname $output_file]
set handle [open $output_file w]
puts $handle "// Written by scripts/cell_models.tcl from the kit's RVT models"
foreach flavor {R L SL} {
  puts $handle [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$flavor"]
}
close $handle
puts "cell models: $module_count cells in 3 flavors, $delayed_count storage outputs delayed, written to $output_file"
