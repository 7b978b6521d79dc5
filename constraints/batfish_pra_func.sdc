# batfish_pra functional sign-off constraints

# Hold scan_en low, since the functional mode never shifts
set_case_analysis 0 [get_ports scan_en]

source constraints/batfish_pra.sdc

# Widen the SRAM input checks by the SRAM derate
# Delay derates leave the setup and hold checks at the typical view's 50 ps, so the checks get a
# factor of their own, 1.10 on both sides, since a hold check takes the early one. The layout flow
# reads batfish_pra.sdc alone, and its hold margin of 7 ps covers the 5 ps that this adds.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]
