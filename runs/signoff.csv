name,figure,value
batfish_pra,bench_level_cycles,98
batfish_pra,cell_area_um2,11607.9
batfish_pra,core_area_um2,29275.7
batfish_pra,die_area_um2,30815.8
batfish_pra,excepted_endpoints,0
batfish_pra,exceptions,2
batfish_pra,hold_slack_ns,0.009086
batfish_pra,logic_power_mw,26.7005
batfish_pra,period_ns,0.7758
batfish_pra,power_mw,94.9421
batfish_pra,setup_slack_ns,0.0161
batfish_pra,synth_cells,60896
batfish_pra,timed_endpoints,74908
batfish_pra,wire_length_um,629863
batfish_pra_eco2,bench_level_cycles,98
batfish_pra_eco2,cell_area_um2,11607.9
batfish_pra_eco2,core_area_um2,29275.7
batfish_pra_eco2,die_area_um2,30815.8
batfish_pra_eco2,excepted_endpoints,0
batfish_pra_eco2,exceptions,2
batfish_pra_eco2,hold_slack_ns,0.009086
batfish_pra_eco2,logic_power_mw,26.7019
batfish_pra_eco2,period_ns,0.7758
batfish_pra_eco2,power_mw,94.9436
batfish_pra_eco2,setup_slack_ns,0.0161
batfish_pra_eco2,synth_cells,61016
batfish_pra_eco2,timed_endpoints,74908
batfish_pra_eco2,wire_length_um,630501
