# Hand-off views

set build $::env(FLOW_BUILD)
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set views $build/handoff
file mkdir $views/work

# Load the final database and one corner alone
# Each corner is written in its own session, because with several corners loaded
# the fast view takes the slow clock-to-output.
read_db $build/6_final.odb
set pvt [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
}
foreach macro $::env(FLOW_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Extract the routed wires
set extraction_rules $platform/rcx_patterns.rules
source $::env(EXTRACT_HOOK)

# Write the abstract, parasitics and netlist, which are the same at every corner
if {$::env(HANDOFF_STEP) eq "abstract"} {
  write_abstract_lef $views/batfish_pra.lef
  write_spef $views/batfish_pra.spef
  write_verilog $views/batfish_pra.v
  puts "handoff: $views/batfish_pra.lef, .spef and .v"
  exit
}

# Copy the resolved constraints of this view without their input drivers
# A view's arcs would otherwise carry the delay of the driver on clk, which the top's own tree replaces.
set name $::env(HANDOFF_VIEW)
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $views/work/${name}_views.sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file

# Write the timing view of this mode, grade and corner
# The clock-tree and clock-to-output arcs come out without the derates, so
# scripts/view_derate.py scales this raw view into the hand-off folder.
read_sdc $view_sdc
set_propagated_clock [all_clocks]
puts "handoff: $name from $::env(HANDOFF_SDC), clk period [get_property [get_clocks clk] period] ps"
write_timing_model -library_name $name $views/work/${name}_raw.lib
puts "handoff: $views/work/${name}_raw.lib"

# Record the derated arrivals that the view's arcs must give
# Clock edges arrive at clk with no transition and every output drives the SDC's load.
set clock_port [get_ports clk]
set rise_edge [get_property $clock_port arrival_max_rise]
set fall_edge [get_property $clock_port arrival_max_fall]
set file [open $views/work/${name}_arrivals.txt w]
puts $file "pin arc rise_ps fall_ps"
set late_rise -1e9
set late_fall -1e9
set early_rise 1e9
set early_fall 1e9
foreach pin [all_registers -clock_pins] {
  set late_rise [expr {max($late_rise, [get_property $pin arrival_max_rise] - $rise_edge)}]
  set late_fall [expr {max($late_fall, [get_property $pin arrival_max_fall] - $fall_edge)}]
  set early_rise [expr {min($early_rise, [get_property $pin arrival_min_rise] - $rise_edge)}]
  set early_fall [expr {min($early_fall, [get_property $pin arrival_min_fall] - $fall_edge)}]
}
puts $file "clk max_clock_tree_path $late_rise $late_fall"
puts $file "clk min_clock_tree_path $early_rise $early_fall"
set outputs 0
foreach port [all_outputs] {
  set port_name [get_full_name $port]
  puts $file "$port_name late [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]"
  puts $file "$port_name early [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]"
  incr outputs
}
close $file
puts "handoff: clock insertion and $outputs outputs in $views/work/${name}_arrivals.txt"
