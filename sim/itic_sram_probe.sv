// SRAM read probe

package itic_sram_probe;
  longint      read_count;
  longint      last_read_cycle_time;
  logic [63:0] last_read_data;
endpackage
