# Times at the ends of the ECO cone

set from_stage 5_start
set clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
source $::env(ECO_ENDS)
set period [get_property [get_clocks clk] period]
set margin $::env(ECO_WIRE_MARGIN)

# Time the start at the slow corner on placement parasitics
estimate_parasitics -placement

proc worst {pin kind} {
  set worst ""
  foreach edge {rise fall} {
    set value [get_property $pin ${kind}_max_$edge]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      continue
    }
    if {$worst eq "" || ($kind eq "arrival" && $value > $worst) || ($kind eq "required" && $value < $worst)} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    error "metal eco times: no $kind at [get_full_name $pin]"
  }
  return $worst
}

proc end_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "metal eco times: no pin $name"
  }
  return $pin
}

# Write the cone's constraints against a virtual clock of the block's period
# Output delays keep a margin for the wires between spare clusters, which mapping does not see.
set sdc [open $::env(ECO_SDC) w]
set times [open $::env(ECO_TIMES) w]
puts $sdc "create_clock -name eco -period $period"
foreach item $cone_inputs {
  lassign $item port name
  set arrival [worst [end_pin $name] arrival]
  puts $sdc "set_input_delay -clock eco [format %.1f $arrival] \[get_ports $port\]"
  puts $times "$port arrival [format %.1f $arrival]"
}
foreach item $cone_outputs {
  lassign $item port name
  set required [worst [end_pin $name] required]
  puts $sdc "set_output_delay -clock eco [format %.1f [expr {$period - $required + $margin}]] \[get_ports $port\]"
  puts $times "$port required [format %.1f $required]"
}
close $sdc
close $times
puts "metal eco times: [llength $cone_inputs] inputs, [llength $cone_outputs] outputs"
