name,figure,value
batfish_pra,bench_level_cycles,98
batfish_pra,cell_area_um2,11772.2
batfish_pra,core_area_um2,29275.7
batfish_pra,die_area_um2,30815.8
batfish_pra,excepted_endpoints,0
batfish_pra,exceptions,2
batfish_pra,hold_slack_ns,0.009814
batfish_pra,logic_power_mw,27.9229
batfish_pra,period_ns,0.7758
batfish_pra,power_mw,96.1833
batfish_pra,setup_slack_ns,0.063247
batfish_pra,synth_cells,59848
batfish_pra,timed_endpoints,74908
batfish_pra,wire_length_um,651576
batfish_pra_1406,bench_level_cycles,98
batfish_pra_1406,cell_area_um2,11772.2
batfish_pra_1406,core_area_um2,29275.7
batfish_pra_1406,die_area_um2,30815.8
batfish_pra_1406,excepted_endpoints,0
batfish_pra_1406,exceptions,2
batfish_pra_1406,hold_slack_ns,0.009814
batfish_pra_1406,logic_power_mw,30.4172
batfish_pra_1406,period_ns,0.7111
batfish_pra_1406,power_mw,104.723
batfish_pra_1406,setup_slack_ns,0.019982
batfish_pra_1406,synth_cells,59848
batfish_pra_1406,timed_endpoints,74908
batfish_pra_1406,wire_length_um,651576
batfish_pra_l4,bench_level_cycles,127
batfish_pra_l4,cell_area_um2,9265.31
batfish_pra_l4,core_area_um2,25219.4
batfish_pra_l4,die_area_um2,26650.4
batfish_pra_l4,excepted_endpoints,0
batfish_pra_l4,exceptions,2
batfish_pra_l4,hold_slack_ns,0.0089
batfish_pra_l4,logic_power_mw,23.373
batfish_pra_l4,period_ns,0.7758
batfish_pra_l4,power_mw,91.6388
batfish_pra_l4,setup_slack_ns,0.022645
batfish_pra_l4,synth_cells,45488
batfish_pra_l4,timed_endpoints,63004
batfish_pra_l4,wire_length_um,556383
