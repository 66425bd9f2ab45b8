# Release 1.4 settings

# Outline
# Release 1.4 keeps the frozen outline, which its smaller netlist fills to less than the 53% that sized it.
set outline_inherited 1

# Cells kept out
# The smallest drives (xp33, xp5, xp67 and x1p5) and the hold delay cells come in. Release 1.0 kept them out, as
# the platform does, and its logic then took x1 and x2 cells with about twice their input capacitance.
set dont_use_cells {SDF* ICG* DFFHQx4_ASAP7*}

# Placement
# A denser placement shortens the wires of the datapath, which carry most of the switching. The port buffers stay
# BUFx2, as in 1.3, so that the top sees the same pin loads and drives: hold repair had turned 248 of them into
# delay cells.
set place_density 0.72
set place_spares 1
set keep_port_buffers 1

# Clock tree
# BUFx2 joins the leaf buffers, for the small gated branches.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# Post-route ECO
# A cell that the ECO sizes up for slew can take hold time from a path to an SRAM pin, so the repair pads hold
# to the margin of the earlier stages.
set eco_hold_margin 5.0
