# Release 1.7 settings

# Start from release 1.6
source [file join [file dirname [info script]] compact_settings.tcl]

# Clock tree
# Buffers behind a flop or gate clock pin over 54 ps at SS on placement estimates are sized up. In 1.6 the routed
# slew came out up to 1.6 ps above the estimate, so the target leaves 6 ps below the limit of 60 ps.
set clock_slew_target 54.0
set clock_slew_sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Post-route ECO
# Setup paths under 8 ps at SS go to the repair. The first layout with the sizing above routed det_ready into the
# output stage at +4.6 ps in the flow and +4.9 ps in sign-off, against the specification's margin of +5 ps. The
# flow's slack has come out at or below the sign-off's in runs K3, H1 and H2.
set eco_setup_margin 8.0
