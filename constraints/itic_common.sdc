# ITIC constraints shared by every mode

# Add clock uncertainty
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Propagate the clocks once the tree is built, so that the flow can read this file again then
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% each way, because their Liberty is typical only and stands in at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Asynchronous resets
if {![info exists itic_clk_period]} {
  set itic_clk_period 889
}

# Bound both resets to one functional clk period, so that a release reaches every first
# synchronizer stage within one cycle of the others.
set_max_delay $itic_clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Cut hold from the resets, because the synchronizers sample them at any phase.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk

# Bound every crossing to one functional clk period. The APB request and acknowledge pass
# two-stage synchronizers, and the held address, write data and read data stay stable for at least two
# destination cycles before they are used, so the bound keeps each bus settled ahead of its strobe.
set_max_delay $itic_clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $itic_clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Cut hold between the two clocks, because they have no phase relation and the synchronizers absorb it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
