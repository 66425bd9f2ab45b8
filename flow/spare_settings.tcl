# Spare cell settings

# Mix of one cluster: type, cell, count
# A type names the cells of a cluster, as spare_cNN_TYPE_K. Spares are LVT, the flavor of the flops and of most
# of the logic that a fix would join.
set spare_mix {
  inv_x1  INVx1_ASAP7_75t_L   2
  inv_x4  INVx4_ASAP7_75t_L   1
  buf_x2  BUFx2_ASAP7_75t_L   1
  buf_x4  BUFx4_ASAP7_75t_L   1
  nand2   NAND2x1_ASAP7_75t_L 2
  nor2    NOR2x1_ASAP7_75t_L  2
  aoi22   AOI22x1_ASAP7_75t_L 2
  oai22   OAI22x1_ASAP7_75t_L 1
  xor2    XOR2x1_ASAP7_75t_L  1
  xnor2   XNOR2x1_ASAP7_75t_L 1
  sdfh    SDFHx1_ASAP7_75t_L  2
}

# Tie cells of a cluster
# Each spare input joins the nearer of the cluster's two tie cells, so a tie net has about 19 loads.
set spare_tie_type tielo
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_ties 2
set spare_tie_max_fanout 24
set spare_tie_max_length 12.0

# Cluster grid
# Clusters stand on a staggered grid: rows spare_pitch apart, and in each row clusters 2 * spare_pitch apart,
# offset by spare_pitch from one row to the next. Every point then lies within spare_pitch (Manhattan) of a
# grid point, and the rest of the 25 um reach is left for the spread of a cluster's cells about its point.
set spare_reach 25.0
set spare_pitch 18.0
set spare_spread 7.0
set spare_prefix spare_c
