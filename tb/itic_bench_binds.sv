// Bound checkers

// Tell the bench that the checkers are bound, so that it requires what they find
`define ITIC_BOUND_CHECKS

// Check every tree-1 clock gate cell
bind ICGx1_ASAP7_75t_L itic_tree1_check u_tree1_check (
  .CLK (CLK),
  .ENA (ENA)
);

// Cover register accesses in the hierarchical RTL
// A bind whose target module is missing is ignored, so a flat netlist has no cover.
bind itic_regfile itic_register_cover u_register_cover (
  .clk         (clk),
  .rst         (rst),
  .cmd_valid   (cmd_valid),
  .cmd_write   (cmd_write),
  .cmd_address (cmd_address),
  .cmd_wdata   (cmd_wdata),
  .take        (take),
  .seg_done    (seg_done)
);
