# Final views of a metal-only ECO

set from_stage 5_eco
set clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

# Keep the start's fill, so the DEF stays the spliced one
write_db $build/6_final.odb
write_verilog $build/6_final.v

# Report on extracted wires
set extraction_rules $platform/rcx_patterns.rules
source $::env(EXTRACT_HOOK)
set parasitics_ready 1
set report_stage 6_final
source flow/report.tcl

# Report the paths through the ECO logic
source $::env(ECO_PLAN)
set through {}
foreach item $eco_connect {
  lassign $item inst_name pin
  if {[string match spare_* $inst_name] && [string match Y $pin]} {
    lappend through [get_pins $inst_name/$pin]
  }
}
set file [open $report_dir/6_eco_cone.txt w]
foreach corner {ss ff} {
  foreach delay {max min} {
    set paths [find_timing_paths -through $through -path_delay $delay -corner $corner -group_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      puts $file "eco_cone_${delay}_$corner [format %.1f $slack]"
      puts "report: eco_cone_${delay}_$corner [format %.1f $slack]"
    }
  }
}
close $file
report_checks -through $through -corner ss -format full_clock_expanded -digits 1 > $report_dir/6_eco_cone_ss.rpt
report_checks -through $through -corner ff -path_delay min -format full_clock_expanded -digits 1 > $report_dir/6_eco_cone_ff.rpt
