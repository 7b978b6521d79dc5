name,figure,value
batfish_pra,bench_level_cycles,98
batfish_pra,cell_area_um2,10978.3
batfish_pra,core_area_um2,27322.6
batfish_pra,die_area_um2,28811.1
batfish_pra,excepted_endpoints,0
batfish_pra,exceptions,2
batfish_pra,hold_slack_ns,0.009882
batfish_pra,logic_power_mw,26.4464
batfish_pra,period_ns,0.7758
batfish_pra,power_mw,94.6708
batfish_pra,setup_slack_ns,0.073843
batfish_pra,synth_cells,57239
batfish_pra,timed_endpoints,66186
batfish_pra,wire_length_um,613440
batfish_pra_1406,bench_level_cycles,98
batfish_pra_1406,cell_area_um2,10978.3
batfish_pra_1406,core_area_um2,27322.6
batfish_pra_1406,die_area_um2,28811.1
batfish_pra_1406,excepted_endpoints,0
batfish_pra_1406,exceptions,2
batfish_pra_1406,hold_slack_ns,0.009882
batfish_pra_1406,logic_power_mw,28.8088
batfish_pra_1406,period_ns,0.7111
batfish_pra_1406,power_mw,103.075
batfish_pra_1406,setup_slack_ns,0.009143
batfish_pra_1406,synth_cells,57239
batfish_pra_1406,timed_endpoints,66186
batfish_pra_1406,wire_length_um,613440
batfish_pra_l4,bench_level_cycles,127
batfish_pra_l4,cell_area_um2,8517.23
batfish_pra_l4,core_area_um2,24252.6
batfish_pra_l4,die_area_um2,25656.3
batfish_pra_l4,excepted_endpoints,0
batfish_pra_l4,exceptions,2
batfish_pra_l4,hold_slack_ns,0.010755
batfish_pra_l4,logic_power_mw,21.4377
batfish_pra_l4,period_ns,0.7758
batfish_pra_l4,power_mw,89.7032
batfish_pra_l4,setup_slack_ns,0.033554
batfish_pra_l4,synth_cells,41985
batfish_pra_l4,timed_endpoints,56610
batfish_pra_l4,wire_length_um,525446
batfish_pra_l4_wide,bench_level_cycles,127
batfish_pra_l4_wide,cell_area_um2,8454.07
batfish_pra_l4_wide,core_area_um2,24359.1
batfish_pra_l4_wide,die_area_um2,25765.8
batfish_pra_l4_wide,excepted_endpoints,0
batfish_pra_l4_wide,exceptions,2
batfish_pra_l4_wide,hold_slack_ns,0.008252
batfish_pra_l4_wide,logic_power_mw,20.6967
batfish_pra_l4_wide,period_ns,0.7758
batfish_pra_l4_wide,power_mw,72.7904
batfish_pra_l4_wide,setup_slack_ns,0.021731
batfish_pra_l4_wide,synth_cells,42754
batfish_pra_l4_wide,timed_endpoints,56530
batfish_pra_l4_wide,wire_length_um,520528
