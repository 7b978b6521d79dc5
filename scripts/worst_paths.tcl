# Worst paths of a routed database

set build $::env(FLOW_BUILD)
set corner $::env(TIMING_CORNER)
set check $::env(PATHS_CHECK)
set count $::env(PATHS_COUNT)
set out_file $::env(PATHS_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

proc fail {message} {
  puts "worst-paths: FAIL, $message"
  exit 1
}

if {$check ni {setup hold}} {
  fail "PATHS_CHECK is $check, not setup or hold"
}

# Load the final database and one corner alone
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

# Time the routed wires with the functional constraints
set clock_tree_built 1
read_sdc constraints/batfish_pra_func.sdc
set_propagated_clock [all_clocks]
set extraction_rules $platform/rcx_patterns.rules
source $::env(EXTRACT_HOOK)
set period [get_property [get_clocks clk] period]

# Take the paths through the listed cells' output pins, or the worst of the design
set options [list -path_delay [expr {$check eq "setup" ? "max" : "min"}] -endpoint_path_count 1]
set scope "the design"
if {[info exists ::env(PATHS_THROUGH)]} {
  set names {}
  set file [open $::env(PATHS_THROUGH)]
  foreach line [split [read $file] \n] {
    set name [lindex [split [string trim $line]] 0]
    if {$name ne "" && ![string match #* $name]} {
      lappend names $name
    }
  }
  close $file
  if {![llength $names]} {
    fail "$::env(PATHS_THROUGH) lists no cell"
  }
  set pins {}
  foreach name $names {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
      fail "no cell $name"
    }
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {![llength $outputs]} {
      fail "cell $name has no output pin"
    }
    lappend pins {*}$outputs
  }
  lappend options -through $pins
  set scope "[llength $names] cells of $::env(PATHS_THROUGH)"
}
set ends [find_timing_paths {*}$options -group_path_count $count]
if {![llength $ends]} {
  fail "no $check path through $scope"
}

# Sum the hold cells' delay on a path
proc hold_delay {end} {
  set total 0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[regexp {^(hold[0-9]+)/Y$} $name -> cell] && $previous ne ""} {
      set total [expr {$total + [get_property $point arrival] - $previous}]
    }
    set previous [get_property $point arrival]
  }
  return $total
}

# Write one line per endpoint: slack, clock arrivals, data delay and the hold cells' share of it
set file [open $out_file w]
puts $file "# $check at $corner, period [format %.1f $period] ps, $build/6_final.odb, paths through $scope"
puts $file "slack_ps,launch_clock_ps,capture_clock_ps,data_ps,hold_cells_ps,startpoint,endpoint"
set worst ""
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set launch 0.0
  if {[get_property $start_pin direction] ne "input"} {
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $start_pin] -filter "is_clock == 1"]
    if {[llength $clock_pins]} {
      set launch [get_property [lindex $clock_pins 0] arrival_[expr {$check eq "setup" ? "max" : "min"}]_rise]
    }
  }
  set arrival [get_property [lindex [get_property $end points] end] arrival]
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set slack [expr {[get_property $end slack] * 1.0}]
  puts $file [format "%.1f,%.1f,%.1f,%.1f,%.1f,%s,%s" $slack $launch $capture [expr {$arrival - $launch}] \
    [hold_delay $end] [get_full_name $start_pin] [get_full_name [get_property $end endpoint]]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}

# Print the worst paths with their clock trees
with_output_to_variable text {
  report_checks {*}$options -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
}
puts $file [string trimright $text]
close $file
puts [format "worst-paths: %s at %s, %d endpoints through %s, worst %.1f ps, written to %s" $check $corner [llength $ends] $scope $worst $out_file]
