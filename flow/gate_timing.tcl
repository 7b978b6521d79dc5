# Clock gate enable timing

set build $::env(FLOW_BUILD)
set corner $::env(CLOCK_CORNER)
set grade $::env(PRA_GRADE)
set out_dir $::env(CLOCK_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

# Load the final database and one corner alone
# With several corners loaded some arrivals mix the corners, so each corner runs in its own session.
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

# Time the routed clock with the functional constraints
set clock_tree_built 1
read_sdc constraints/batfish_pra_func.sdc
set_propagated_clock [all_clocks]
set extraction_rules $platform/rcx_patterns.rules
source $::env(EXTRACT_HOOK)

# Report the worst enable setup slack of each gate, its clones taken together
set rows {}
set worst [dict create]
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $cell]
  regsub {_clone[0-9]+$} $name {} gate
  regsub {\.u_cell$} $gate {} gate
  set slack [get_property [get_pins $name/ENA] slack_max]
  if {![dict exists $worst $gate] || $slack < [lindex [dict get $worst $gate] 0]} {
    dict set worst $gate [list $slack $name]
  }
  dict incr copies $gate
}
set file [open $out_dir/gate_timing_${corner}_$grade.csv w]
puts $file "gate,copies,enable_setup_slack_ps,worst_copy"
foreach gate [lsort [dict keys $worst]] {
  lassign [dict get $worst $gate] slack name
  puts $file [format "%s,%d,%.1f,%s" $gate [dict get $copies $gate] $slack $name]
}
close $file
puts "gate: $corner, grade $grade, period [get_property [get_clocks clk] period] ps, [dict size $worst] gates with [llength [get_cells -filter "ref_name =~ ICG*" *]] cells written to $out_dir/gate_timing_${corner}_$grade.csv"
