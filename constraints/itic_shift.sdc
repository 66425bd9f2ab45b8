# ITIC scan shift mode

set_units -time ps -capacitance fF

# Define the clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

# Select the scan path of every flop and open every clock gate for shifting.
set_case_analysis 1 [get_ports scan_en]

# Read the lines shared by both modes
source [file join [file dirname [info script]] itic_common.sdc]

# Take the register nearest the mean arrival as each clock's reference
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Scan chains, chain 15 on pclk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_edge -max 2500 $clk_scan_in
set_input_delay {*}$clk_edge -min 0 $clk_scan_in
set_output_delay {*}$clk_edge -max 2500 $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out
set_input_delay {*}$pclk_edge -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_edge -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[15]}]

# Functional ports on clk
set clk_inputs [get_ports {smp_valid smp_data[*] nbr_valid nbr_data[*] det_ready}]
set clk_outputs [get_ports {smp_ready nbr_ready det_valid det_data[*] irq}]
set_input_delay {*}$clk_edge -max 2500 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 2500 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# Functional ports on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_edge -max 2500 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max 2500 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs
