# Compact derivative settings

# Start from release 1.4
source [file join [file dirname [info script]] power_settings.tcl]

# Outline
# The core takes the routed cells, taps and SRAMs of 1.4 at 65%, as a 1.6:1 rectangle: 355 rows of 2,840 sites,
# 153.360 x 95.850 um, and a die of 156.816 x 98.010 um.
set core_utilization 0.65
set outline_rows 355
set outline_sites 2840
set outline_inherited 0
set outline_reference_area 9553.6

# Output queue strip at the det_* pins
set queue_strip_width 16.2
set queue_strip_height 54.0

# Pins
# The west pins take every fourth free M6 track, so that their wires cross columns B and C over 31 um of height
# and not 15 um, where the first global route (run K1) found its tightest spot. The others take every second track.
set pin_step_west 4
set pin_step_east 2
set pin_step_north 2

# Placement
# The region east of the band holds about 68% of cells, and a site of padding on each side of every cell would take
# it to the 78% that a target of 0.78 leaves no room beside. The padding goes, and the target leaves 7 points.
set place_density 0.75
set place_padding 0

# Clock tree
# One leaf of K2 clocked only det_ready capture registers, and its buffer was left driving nothing.
set remove_empty_leaves 1
