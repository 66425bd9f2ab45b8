# Release 1.4 settings

# Placement
set place_spares 1

# Repair
set recover_power 100
set recover_setup_margin 15.0
