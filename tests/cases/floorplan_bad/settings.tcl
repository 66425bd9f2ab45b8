# Flow settings with faults for the floorplan check

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeram_256x64.lef $lef_dir/fakeram7_256x32.lef]

# Wrong targets
set core_utilization 0.60
set core_aspect 1.0
set macro_halo 2.0
set signal_layers M2-M9
set clock_layers M4-M7
set pin_layer_west M4

# Output queue strip, which the layout's fence misses
set queue_strip_width 18.0
set queue_strip_gap 2.0
