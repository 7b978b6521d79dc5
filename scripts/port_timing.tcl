# Port slacks of the hand-off netlist

set views $::env(FLOW_BUILD)/handoff
set corner $::env(HANDOFF_CORNER)
set sdc_file $::env(PORT_SDC)
set slack_file $::env(PORT_SLACKS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros $::env(FLOW_MACROS)

# Take the speed grade from the caller alone, since the functional constraints fall back on one
if {![info exists ::env(PRA_GRADE)]} {
  error "port_timing: PRA_GRADE is not set"
}
set grade $::env(PRA_GRADE)

# Read the abstracts, so that the mean arrival knows the macros and leaves them out
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Load one corner alone
# The clock gates' arcs lose their condition in a run-time copy of the sequential
# libraries. OpenSTA passes no clock edge through a gate whose test enable is held
# at 1, which would leave every gated register untimed in shift mode, and the
# condition (ENA or SE) is true wherever the gate passes the clock.
set pvt [string toupper $corner]
set copies $views/work/sequential_$corner
file mkdir $copies
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
  set name asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
  set file [open $lib_dir/$name]
  set text [read $file]
  close $file
  set condition {when : "(ENA) + (!ENA * SE)";}
  set stripped [string map [list $condition {}] $text]
  if {[string length $stripped] == [string length $text]} {
    error "port_timing: no clock-gate condition in $name"
  }
  set file [open $copies/$name w]
  puts -nonewline $file $stripped
  close $file
  read_liberty $copies/$name
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Link the hand-off netlist with its extracted wires
read_verilog $views/batfish_pra.v
link_design batfish_pra
read_spef $views/batfish_pra.spef

# Time the routed clock with the constraints under test
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "port_timing: $corner, grade $grade, period [get_property [get_clocks clk] period] ps, $sdc_file"

# Record the register that the port delays count from
# OpenSTA times a delay with a reference pin from that pin's late arrival on
# setup paths and its early arrival on hold paths, with no pessimism removed,
# so both arrivals are kept.
if {[info exists ::env(PORT_FIGURES)]} {
  set words [at_mean_arrival clk]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "port_timing: at_mean_arrival gave '$words', without a reference register"
  }
  set pin [lindex $words $at+1]
  set file [open $::env(PORT_FIGURES) w]
  puts $file "corner $corner"
  puts $file "grade $grade"
  puts $file "sdc $sdc_file"
  puts $file "reference [get_full_name $pin]"
  puts $file "late_ps [get_property $pin arrival_max_rise]"
  puts $file "early_ps [get_property $pin arrival_min_rise]"
  puts $file "mean_ps [format %.3f [mean_clock_arrival clk]]"
  close $file
  puts "port_timing: reference [get_full_name $pin], late [get_property $pin arrival_max_rise] ps, early [get_property $pin arrival_min_rise] ps"
}

# Write the worst setup and hold slack through every port
set file [open $slack_file w]
puts $file "port direction setup_ps hold_ps"
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
  puts $file "[get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
  incr count
}
puts $file "(design) worst [worst_slack -max] [worst_slack -min]"
close $file
puts "port_timing: $count ports written to $slack_file"
