# OVERRUN ECO settings

# Gates of the change: name, spare type, output pin and net, inputs as pin and source
# A source is a block net that the script finds (see overrun_eco.tcl), or the output of an earlier gate. The flop
# stores OVERRUN true, so its QN gives ~overrun and an inverter gives overrun.
set overrun_gates {
  flop       sdfh  QN overrun_n        {D next CLK leaf SE scan_enable SI scan_link}
  inverter   inv_x1 Y overrun          {A overrun_n}
  keep       aoi22 Y overrun_keep_n    {A1 overrun A2 write_irq_n B1 overrun B2 wdata2_n}
  set        nand2 Y overrun_set_n     {A seg_done B pending}
  next       aoi22 Y next              {A1 rst A2 rst B1 overrun_set_n B2 overrun_keep_n}
  read       nand2 Y read_valid_n      {A valid B write_n}
  select     nor2  Y irq_read          {A select_irq_n B read_valid_n}
  rdata      aoi22 Y rdata2_term_n     {A1 irq_read A2 overrun B1 clip_count2 B2 clip_select}
  rdata_out  inv_x1 Y rdata2_term      {A rdata2_term_n}
}

# Names of the new nets
set overrun_net_prefix overrun_eco_

# Spares that a cluster must keep of each type it gives
# Each type keeps one spare in every cluster, so that the 25 um reach still holds on what is left.
set overrun_keep_per_type 1
