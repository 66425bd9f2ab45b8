# Synthesis of the block

source flow/settings.tcl
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(FLOW_THREADS)

# Read the slow corner
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
set_dont_use $dont_use_cells
set_tie_cells -high [list $tie_high H] -low [list $tie_low L] -per_port

# Price leakage
# At the default price SLVT took a third of the cells, over the cap of 28%.
set_layout_estimate -figures {leak_price 0.15}

# Read the RTL
read_rtl -top $::env(DESIGN) -parameter TAPS=$::env(TAPS) {*}$::env(RTL_FILES)

# Keep every register of the RTL
# Registers that are constant or equal from reset on would otherwise be joined,
# and the register-level checks at sign-off could no longer pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
# A speed grade's constraints read those of the block from the folder above, which must be named to the reader.
set sdc_dirs {}
foreach dir $::env(SDC_INCLUDE_DIR) {
  lappend sdc_dirs -read_dir $dir
}
read_sdc {*}$sdc_dirs $::env(SDC_FILE)

# Build the netlist
synthesize -stages $out_dir/stages

# Report
report_results > $out_dir/results.rpt
report_design_area > $out_dir/area.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_results

# Write
write_netlist $out_dir/$::env(DESIGN).v
write_register_record $out_dir/registers.tsv
