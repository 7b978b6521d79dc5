name,figure,value
batfish_pra,bench_level_cycles,98
batfish_pra,cell_area_um2,11779.2
batfish_pra,core_area_um2,29275.7
batfish_pra,die_area_um2,30815.8
batfish_pra,excepted_endpoints,0
batfish_pra,exceptions,2
batfish_pra,hold_slack_ns,0.012586
batfish_pra,period_ns,0.7758
batfish_pra,power_mw,103.705
batfish_pra,setup_slack_ns,0.011211
batfish_pra,synth_cells,66265
batfish_pra,timed_endpoints,74408
batfish_pra,wire_length_um,645773
batfish_pra_eco1,bench_level_cycles,98
batfish_pra_eco1,cell_area_um2,11809.9
batfish_pra_eco1,core_area_um2,29275.7
batfish_pra_eco1,die_area_um2,30815.8
batfish_pra_eco1,excepted_endpoints,0
batfish_pra_eco1,exceptions,2
batfish_pra_eco1,hold_slack_ns,0.010192
batfish_pra_eco1,period_ns,0.7758
batfish_pra_eco1,power_mw,103.859
batfish_pra_eco1,setup_slack_ns,0.011176
batfish_pra_eco1,synth_cells,65274
batfish_pra_eco1,timed_endpoints,74600
batfish_pra_eco1,wire_length_um,652330
