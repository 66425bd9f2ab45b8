# Synthesis of the CLIP ECO logic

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
set_layout_estimate -figures {leak_price 0.15}

# Read the logic with the block's register rules
read_rtl -top itic_clip_logic {*}[glob eco/logic/*.sv]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc eco/itic_clip_logic.sdc

# Build, report and write the netlist
synthesize
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 3 > $out_dir/timing.rpt
report_results
write_netlist $out_dir/itic_clip_logic.v
write_register_record $out_dir/registers.tsv
