# ITIC functional mode

set_units -time ps -capacitance fF

# Define the clocks
# A speed grade's constraints set itic_clk_period before they read this file.
if {![info exists itic_clk_period]} {
  set itic_clk_period 889
}
create_clock -name clk -period $itic_clk_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

# Hold the scan muxes and the clock gates' test enables, so that shift paths are timed only in shift mode.
set_case_analysis 0 [get_ports scan_en]

# Read the lines shared by both modes
source [file join [file dirname [info script]] itic_common.sdc]

# Take the register nearest the mean arrival as each clock's reference
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Sample and neighbor inputs, west edge
set west_inputs [get_ports {smp_valid smp_data[*] nbr_valid nbr_data[*]}]
set west_outputs [get_ports {smp_ready nbr_ready}]
set_input_delay {*}$clk_edge -max 400 $west_inputs
set_input_delay {*}$clk_edge -min 0 $west_inputs
set_output_delay {*}$clk_edge -max 400 $west_outputs
set_output_delay {*}$clk_edge -min 0 $west_outputs

# Detector interface, east edge
set east_outputs [get_ports {det_valid det_data[*]}]
set_input_delay {*}$clk_edge -max 578 [get_ports det_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports det_ready]
set_output_delay {*}$clk_edge -max 578 $east_outputs
set_output_delay {*}$clk_edge -min 0 $east_outputs

# Interrupt
set_output_delay {*}$clk_edge -max 445 [get_ports irq]
set_output_delay {*}$clk_edge -min 0 [get_ports irq]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_edge -max 2500 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max 2500 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs

# Scan ports
# The scan inputs feed only the scan pins of the flops, which the case analysis above turns off. They keep
# a budget all the same, on the clock of their chain.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$clk_edge -max 400 $clk_scan_in
set_input_delay {*}$clk_edge -min 0 $clk_scan_in
set_input_delay {*}$pclk_edge -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[15]}]

# Bound the scan outputs to one clk period, because the last flop of a chain carries no data that leaves
# the block in this mode and has no budget of its own.
set_max_delay $itic_clk_period -ignore_clock_latency -to [get_ports scan_out*]
