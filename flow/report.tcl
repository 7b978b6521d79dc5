# Timing and area reports

set report_dir $build/reports
file mkdir $report_dir

# Estimate wires from the placement unless the stage left routed or extracted parasitics
if {![info exists parasitics_ready]} {
  estimate_parasitics -placement
}

# Summarize setup at SS and hold at both corners
set summary [dict create \
  setup_wns_ss [worst_slack -max -corner ss] \
  setup_tns_ss [total_negative_slack -max -corner ss] \
  hold_wns_ff [worst_slack -min -corner ff] \
  hold_tns_ff [total_negative_slack -min -corner ff] \
  hold_wns_ss [worst_slack -min -corner ss]]

# Count cells and area without taps and fill
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
dict set summary cells $cells
dict set summary cell_area_um2 [format %.1f $cell_area]
dict set summary core_um [format "%.2f x %.2f" $core_width $core_height]
dict set summary utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set file [open $report_dir/${report_stage}_summary.txt w]
dict for {name value} $summary {
  if {[string is double -strict $value]} { set value [format %.1f $value] }
  puts $file "$name $value"
  puts "report: $name $value"
}
close $file

# List the worst paths with their logic depth, met or not
proc list_paths {file corner delay count} {
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count $count -endpoint_path_count 1] {
    set insts {}
    foreach point [get_property $path points] {
      regsub {/[^/]*$} [get_full_name [get_property $point pin]] {} inst
      lappend insts $inst
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $file [format "%8.1f %3d %s -> %s" [get_property $path slack] [expr {[llength [lsort -unique $insts]] - 2}] $start $end]
  }
}

set file [open $report_dir/${report_stage}_paths.txt w]
puts $file "setup at ss: slack (ps), logic depth, start -> end"
list_paths $file ss max 30
puts $file "hold at ff: slack (ps), logic depth, start -> end"
list_paths $file ff min 10
close $file

# Print the worst paths in full
report_checks -path_delay max -corner ss -group_path_count 5 -fields {fanout capacitance slew} > $report_dir/${report_stage}_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {fanout capacitance slew} > $report_dir/${report_stage}_hold_ff.rpt
report_design_area

# Check the macros: inside the core, R0 or MY, fixed
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  puts [format "report: macro %s %s %s %s" [$inst getName] [$inst getOrient] [$inst getPlacementStatus] [expr {$inside ? "inside" : "OUTSIDE"}]]
}
