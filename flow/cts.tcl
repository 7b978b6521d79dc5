# Clock tree

set from_stage 3_place
source flow/setup.tcl
estimate_parasitics -placement

# Build the tree with skew held under the port-register bar
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew $clock_skew
detailed_placement

# Count port budgets from the tree's mean arrival
set clock_tree_built 1
read_sdc constraints/batfish_pra.sdc
estimate_parasitics -placement

# Repair setup, then hold with a margin for extraction
repair_timing -setup
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
check_placement

write_db $build/4_cts.odb
write_def $build/4_cts.def

set report_stage 4_cts
source flow/report.tcl
report_clock_skew -corner ss > $report_dir/4_cts_skew.rpt
report_clock_skew -corner ff >> $report_dir/4_cts_skew.rpt
