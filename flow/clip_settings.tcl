# CLIP ECO settings

# Inputs of the ECO logic and the 1.0 registers whose QN pins drive them
set clip_register_inputs {
  rst_n           u_clk_reset_sync.q[2]
  valid_e4_n      u_window.valid_e4
  last_e4_n       u_window.tag_e4[10]
  final_pass_e4_n u_window.tag_e4[9]
  seg_done_n      u_output_queue.seg_done
  request_seen_n  u_apb_bridge.u_request_sync.q[1]
  request_last_n  u_apb_bridge.request_last
  held_write_n    u_apb_bridge.held_write
}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend clip_register_inputs "held_address_n\[$bit\]" "u_apb_bridge.held_address\[$bit\]"
}

# Residual bits 9 to 7 of each lane, three to a lane
for {set lane 0} {$lane < 8} {incr lane} {
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend clip_register_inputs "residual_top_n\[[expr {3 * $lane + $bit}]\]" \
      "g_lane\[$lane\].u_lane.r_e4\[[expr {7 + $bit}]\]"
  }
}

# Response registers whose next state passes through the ECO logic
# Each entry gives the logic's input, its output and the register.
set clip_next_states {resp_err_next clip_err_next u_regfile.resp_err}
for {set bit 0} {$bit < 13} {incr bit} {
  lappend clip_next_states "resp_rdata_next\[$bit\]" "clip_rdata_next\[$bit\]" "u_regfile.resp_rdata\[$bit\]"
}

# Clocks of the new registers
# A new register takes the leaf net of the nearest 1.0 register on the same clock and gate.
set clip_clock_neighbors {
  clk       u_regfile.*
  clk_queue u_output_queue.storage*
}

# Weight of a clock net against a data net when the new cells are placed
set clip_clock_weight 4
