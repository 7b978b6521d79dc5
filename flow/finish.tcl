# Finishing

set from_stage 5_eco
set clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

# Fill the rows and join the fillers to the rails
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Report on extracted wires
set extraction_rules $platform/rcx_patterns.rules
source $::env(EXTRACT_HOOK)
set parasitics_ready 1
set report_stage 6_final
source flow/report.tcl
