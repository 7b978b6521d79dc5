# batfish_pra functional constraints

# Speed grade, from the sign-off mode's variables or the environment
# The layout is closed at the faster grade, whose clock and port budgets are the tighter in
# every check, so the flow takes it when no grade is given.
if {[info exists ::env(PRA_GRADE)]} {
  set grade $::env(PRA_GRADE)
} else {
  set grade 1406
}
array set grade_budget {
  1289 {775.8 310 350 390}
  1406 {711.1 285 321 358}
}
if {![info exists grade_budget($grade)]} {
  error "batfish_pra.sdc: unknown speed grade '$grade', expected 1289 or 1406"
}
lassign $grade_budget($grade) period ingress_budget egress_budget market_budget

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 23 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate to 10% on the SRAMs, which have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Book ingress and reset, north
set ingress_inputs [get_ports {in_valid in_data[*] rst_n}]
set_input_delay {*}$outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max $ingress_budget [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Fill egress, south
set egress_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -max $egress_budget $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max $egress_budget [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# Market-data pass-through, west to east
set market_inputs [get_ports {md_in_valid md_in_data[*]}]
set_input_delay {*}$outside -max $market_budget $market_inputs
set_input_delay {*}$outside -min 0 $market_inputs
set market_outputs [get_ports {md_out_valid md_out_data[*]}]
set_output_delay {*}$outside -max $market_budget $market_outputs
set_output_delay {*}$outside -min 0 $market_outputs

# Scan ports, on the functional budgets
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $ingress_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $egress_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
