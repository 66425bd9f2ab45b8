name,figure,value
itic,bench_latency_cycles,5
itic,bench_pass_cycles,532
itic,bench_window_end_ns,6013
itic,bench_window_start_ns,4594
itic,cell_area_um2,6455.53
itic,core_area_um2,18014.9
itic,die_area_um2,18755.8
itic,excepted_endpoints,2436
itic,exceptions,9
itic,hold_slack_ns,0.00644
itic,max_delays_ns,0.889
itic,period_ns,0.889
itic,power_mw,64.8661
itic,setup_slack_ns,0.023565
itic,synth_cells,39070
itic,timed_endpoints,23398
itic,wire_length_um,280159
itic-clip,bench_latency_cycles,5
itic-clip,bench_pass_cycles,532
itic-clip,bench_window_end_ns,6016
itic-clip,bench_window_start_ns,4597
itic-clip,cell_area_um2,6445.32
itic-clip,core_area_um2,18014.9
itic-clip,die_area_um2,18755.8
itic-clip,excepted_endpoints,2436
itic-clip,exceptions,9
itic-clip,hold_slack_ns,0.00749
itic-clip,max_delays_ns,0.889
itic-clip,period_ns,0.889
itic-clip,power_mw,64.3449
itic-clip,setup_slack_ns,0.010491
itic-clip,synth_cells,38783
itic-clip,timed_endpoints,23554
itic-clip,wire_length_um,284058
itic-compact,bench_latency_cycles,5
itic-compact,bench_pass_cycles,532
itic-compact,bench_window_end_ns,6016
itic-compact,bench_window_start_ns,4597
itic-compact,cell_area_um2,5907.38
itic-compact,core_area_um2,14699.6
itic-compact,die_area_um2,15369.5
itic-compact,excepted_endpoints,2440
itic-compact,exceptions,9
itic-compact,hold_slack_ns,0.006501
itic-compact,max_delays_ns,0.889
itic-compact,period_ns,0.889
itic-compact,power_mw,60.794
itic-compact,setup_slack_ns,0.012175
itic-compact,standard_cell_power_mw,21.789
itic-compact,synth_cells,38553
itic-compact,timed_endpoints,23558
itic-compact,wire_length_um,219337
itic-fast,bench_latency_cycles,5
itic-fast,bench_pass_cycles,532
itic-fast,bench_window_end_ns,5453
itic-fast,bench_window_start_ns,4176
itic-fast,cell_area_um2,6099.25
itic-fast,core_area_um2,18014.9
itic-fast,die_area_um2,18755.8
itic-fast,excepted_endpoints,2440
itic-fast,exceptions,9
itic-fast,hold_slack_ns,0.008073
itic-fast,max_delays_ns,0.8
itic-fast,period_ns,0.8
itic-fast,power_mw,68.2534
itic-fast,setup_slack_ns,0.01403
itic-fast,standard_cell_power_mw,24.9727
itic-fast,synth_cells,38646
itic-fast,timed_endpoints,25178
itic-fast,wire_length_um,250987
itic-handshake,bench_latency_cycles,5
itic-handshake,bench_pass_cycles,532
itic-handshake,bench_window_end_ns,6016
itic-handshake,bench_window_start_ns,4597
itic-handshake,cell_area_um2,5926.71
itic-handshake,core_area_um2,14699.6
itic-handshake,die_area_um2,15369.5
itic-handshake,excepted_endpoints,2440
itic-handshake,exceptions,9
itic-handshake,hold_slack_ns,0.007847
itic-handshake,max_delays_ns,0.889
itic-handshake,period_ns,0.889
itic-handshake,power_mw,60.7126
itic-handshake,setup_slack_ns,0.012683
itic-handshake,standard_cell_power_mw,21.7089
itic-handshake,synth_cells,38661
itic-handshake,timed_endpoints,23558
itic-handshake,wire_length_um,206622
itic-overrun,bench_latency_cycles,5
itic-overrun,bench_pass_cycles,532
itic-overrun,bench_window_end_ns,6016
itic-overrun,bench_window_start_ns,4597
itic-overrun,cell_area_um2,6535.16
itic-overrun,core_area_um2,18014.9
itic-overrun,die_area_um2,18755.8
itic-overrun,excepted_endpoints,2440
itic-overrun,exceptions,9
itic-overrun,hold_slack_ns,0.007587
itic-overrun,max_delays_ns,0.889
itic-overrun,period_ns,0.889
itic-overrun,power_mw,64.3505
itic-overrun,setup_slack_ns,0.01035
itic-overrun,synth_cells,39389
itic-overrun,timed_endpoints,23558
itic-overrun,wire_length_um,284799
itic-power,bench_latency_cycles,5
itic-power,bench_pass_cycles,532
itic-power,bench_window_end_ns,6016
itic-power,bench_window_start_ns,4597
itic-power,cell_area_um2,5975.15
itic-power,core_area_um2,18014.9
itic-power,die_area_um2,18755.8
itic-power,excepted_endpoints,2440
itic-power,exceptions,9
itic-power,hold_slack_ns,0.007046
itic-power,max_delays_ns,0.889
itic-power,period_ns,0.889
itic-power,power_mw,61.0905
itic-power,setup_slack_ns,0.01335
itic-power,standard_cell_power_mw,22.0888
itic-power,synth_cells,38553
itic-power,timed_endpoints,23558
itic-power,wire_length_um,232335
itic-spare,bench_latency_cycles,5
itic-spare,bench_pass_cycles,532
itic-spare,bench_window_end_ns,6016
itic-spare,bench_window_start_ns,4597
itic-spare,cell_area_um2,6535.16
itic-spare,core_area_um2,18014.9
itic-spare,die_area_um2,18755.8
itic-spare,excepted_endpoints,2436
itic-spare,exceptions,9
itic-spare,hold_slack_ns,0.007587
itic-spare,max_delays_ns,0.889
itic-spare,period_ns,0.889
itic-spare,power_mw,64.3476
itic-spare,setup_slack_ns,0.010467
itic-spare,synth_cells,38783
itic-spare,timed_endpoints,23554
itic-spare,wire_length_um,284536
