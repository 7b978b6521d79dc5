# Worst setup slack between named register groups of a routed database
#
# Each line of TIMING_GROUPS is NAME;FROM;TO, with FROM and TO regular expressions over instance
# names (TO may be empty, for any endpoint). One corner is loaded, with the functional constraints
# of the grade in PRA_GRADE and the routed wires extracted, as in the loop report. A group whose
# expressions match no cell, or whose cells have no path between them, stops the run.

set build $::env(FLOW_BUILD)
set corner $::env(TIMING_CORNER)
set out_file $::env(TIMING_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

proc fail {message} {
  puts "group-timing: FAIL, $message"
  exit 1
}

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

set clock_tree_built 1
read_sdc constraints/batfish_pra_func.sdc
set_propagated_clock [all_clocks]
set extraction_rules $platform/rcx_patterns.rules
source $::env(EXTRACT_HOOK)
set period [get_property [get_clocks clk] period]

set file [open $out_file w]
puts $file "# setup at $corner, period [format %.1f $period] ps, routed database $build/6_final.odb"
puts $file "# group: worst slack (ps) over its endpoints, start -> end"
foreach line [split [string trim $::env(TIMING_GROUPS)] \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  lassign [split $line ";"] name from to
  set from_cells [get_cells -quiet -regexp $from]
  if {![llength $from_cells]} {
    fail "$name, no cell matches $from"
  }
  set options [list -from $from_cells]
  if {$to ne ""} {
    set to_cells [get_cells -quiet -regexp $to]
    if {![llength $to_cells]} {
      fail "$name, no cell matches $to"
    }
    lappend options -to $to_cells
  }
  set ends [find_timing_paths {*}$options -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} {
    fail "$name, no path from $from to $to"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  set slack [expr {[get_property $worst slack] * 1.0}]
  set text [format "%s: %.1f ps over %d endpoints, %s -> %s" $name $slack [llength $ends] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  puts $file $text
  puts "group-timing: $text"
}
close $file
