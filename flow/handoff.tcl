# Hand-off views

set build $::env(FLOW_BUILD)
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set views $build/handoff
file mkdir $views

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
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Copy the functional constraints without their input drivers
# A view's arcs would otherwise carry the delay of the driver on clk, which the top's own tree replaces.
proc strip_drivers {source target} {
  set file [open $source]
  set text [read $file]
  close $file
  regsub -all -line {^set_driving_cell .*$} $text {} text
  regsub -all {constraints/batfish_pra\.sdc} $text [file dirname $target]/batfish_pra_views.sdc text
  set file [open $target w]
  puts -nonewline $file $text
  close $file
}
strip_drivers constraints/batfish_pra.sdc $views/batfish_pra_views.sdc
strip_drivers constraints/batfish_pra_func.sdc $views/batfish_pra_func_views.sdc

# Time the routed wires with those constraints
set clock_tree_built 1
read_sdc $views/batfish_pra_func_views.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Write the timing view of this corner
write_timing_model -library_name batfish_pra_$corner $views/batfish_pra_$corner.lib
puts "handoff: $views/batfish_pra_$corner.lib"

# Write the abstract, parasitics and netlist once, from the typical session
if {$corner == "tt"} {
  write_abstract_lef $views/batfish_pra.lef
  write_spef $views/batfish_pra.spef
  write_verilog $views/batfish_pra.v
  puts "handoff: $views/batfish_pra.lef, .spef and .v"
}
