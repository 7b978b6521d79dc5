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
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram7_64x256} {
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

# Copy this corner's resolved functional constraints without their input drivers
# A view's arcs would otherwise carry the delay of the driver on clk, which the top's own tree replaces.
set file [open $views/batfish_pra_func_$corner.sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $views/work/batfish_pra_func_${corner}_views.sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file

# Write the timing view of this corner
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name batfish_pra_$corner $views/batfish_pra_$corner.lib
puts "handoff: $views/batfish_pra_$corner.lib"
