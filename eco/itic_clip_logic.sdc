# CLIP count logic

set_units -time ps -capacitance fF

# Define the clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name clk_queue -period 889 [get_ports clk_queue]

# Register outputs of the block
# Their delay counts the clock-to-output at the slow corner, the later clocks of the lanes and some
# 200 ps of wire from the lanes, which are spread over the core.
set register_inputs [get_ports {rst_n valid_e4_n last_e4_n final_pass_e4_n residual_top_n[*] seg_done_n
    request_seen_n request_last_n held_write_n held_address_n[*]}]
set_input_delay -clock clk 400 $register_inputs

# Response next states
# They come through the block's read select, which leaves about half the period.
set_input_delay -clock clk 450 [get_ports {resp_rdata_next[*] resp_err_next}]
set_output_delay -clock clk 100 [get_ports {clip_rdata_next[*] clip_err_next}]
