# Residue and total loop timing

set build $::env(FLOW_BUILD)
set corner $::env(LOOP_CORNER)
set out_dir $::env(LOOP_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

# Stop the session on the first fault
proc fail {message} {
  puts "loop: FAIL, $message"
  exit 1
}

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

# Time the routed wires with the functional constraints
set clock_tree_built 1
set sdc_file constraints/batfish_pra_func.sdc
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set extraction_rules $platform/rcx_patterns.rules
source $::env(EXTRACT_HOOK)
set period [get_property [get_clocks clk] period]

# Scan the constraint files for exceptions, following each source line
set exception_commands {set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups|group_path|set_case_analysis}
set source_lines {}
set pending [list $sdc_file]
while {[llength $pending]} {
  set path [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend source_lines "source: $path"
  set file [open $path]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[regexp {^\s*source\s+(\S+)} $line -> child]} {
      lappend pending $child
    }
    if {[regexp "^\\s*($exception_commands)\\M" $line]} {
      lappend source_lines "  line $number: [string trim $line]"
    }
  }
  close $file
}

# Sort the constraints that the timer holds
set applied_sdc $out_dir/func_$corner.sdc
write_sdc $applied_sdc
set exceptions {}
set derates {}
set constants {}
set file [open $applied_sdc]
set text [regsub -all {\\\n\s*} [read $file] " "]
close $file
foreach line [split $text \n] {
  if {[string match set_timing_derate* $line]} {
    lappend derates $line
  } elseif {[string match set_case_analysis* $line]} {
    lappend constants $line
  } elseif {[regexp "^($exception_commands)\\M" $line]} {
    lappend exceptions $line
  }
}

# List the disabled arcs once, as cell arcs and wire edges
with_output_to_variable disabled_text { report_disabled_edges }
set disabled {}
foreach line [split $disabled_text \n] {
  set words [split [string trim $line]]
  if {[llength $words] < 3} {
    continue
  }
  if {[string first / [lindex $words 0]] >= 0} {
    lappend disabled [list [lindex $words 0] [lindex $words 1] $line]
  } else {
    set inst [lindex $words 0]
    lappend disabled [list $inst/[lindex $words 1] $inst/[lindex $words 2] $line]
  }
}
puts "loop: $corner, [llength $disabled] disabled arcs in the design, [llength $exceptions] path exceptions in force"

proc instance_of {pin} {
  regsub {/[^/]*$} [get_full_name $pin] {} inst
  return $inst
}

# Count the cell arcs of a path: its clock-to-output arc and each cell that follows
# The path's points begin at the register output, so the launch arc is added here.
proc path_depth {end} {
  set depth 1
  set previous ""
  foreach point [get_property $end points] {
    set inst [instance_of [get_property $point pin]]
    if {$inst eq $previous} {
      incr depth
    }
    set previous $inst
  }
  return $depth
}

# Check that a path runs between two bits of the register as a plain single-cycle check
proc loop_path {end loop register names check} {
  global corner period
  set start [instance_of [get_property $end startpoint]]
  set finish [instance_of [get_property $end endpoint]]
  foreach inst [list $start $finish] {
    if {![dict exists $names $inst]} {
      fail "$loop $corner $check, $inst on the path from $start to $finish is no bit of $register"
    }
  }
  if {![$end is_check] || [$end is_path_delay]} {
    fail "$loop $corner $check, the path from $start to $finish is no plain $check check"
  }
  set edge [expr {$check eq "setup" ? $period : 0.0}]
  set captured [expr {[$end target_clk_time] * 1e12}]
  if {abs($captured - $edge) > 0.01} {
    fail "$loop $corner $check, the path from $start to $finish is captured at $captured ps, not $edge"
  }
  return [list $start $finish [get_property $end slack]]
}

# Write the setup or hold paths of one loop: the worst from each bit, then the worst into each bit
proc report_loop_check {file loop register names check} {
  global corner
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set cells [get_cells [dict keys $names]]
  set data_pins [get_pins -of_objects $cells -filter "name == D"]
  set width [dict size $names]
  puts $file "section: $check"

  # Take the worst path from each bit back into the register
  set worst ""
  foreach {inst bit} [lsort -stride 2 -index 1 -integer $names] {
    set ends [find_timing_paths -from [get_cells $inst] -to $data_pins -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      fail "$loop $corner $check, no path from $inst back to $register"
    }
    set end [lindex $ends 0]
    lassign [loop_path $end $loop $register $names $check] start finish slack
    set launch [get_property [get_pins -of_objects [get_cells $start] -filter "is_clock == 1"] arrival_${delay}_rise]
    puts $file [format "from %s to %s slack %.2f depth %d launch %.2f capture %.2f" $start $finish $slack \
      [path_depth $end] $launch [expr {[$end target_clk_delay] * 1e12}]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $finish]
    }
  }

  # Take the worst path into each bit
  set ends [find_timing_paths -from $cells -to $data_pins -path_delay $delay \
    -group_path_count $width -endpoint_path_count 1]
  if {[llength $ends] != $width} {
    fail "$loop $corner $check, [llength $ends] of the $width bits of $register have a path from the register"
  }
  foreach end $ends {
    loop_path $end $loop $register $names $check
  }
  puts "loop: $loop $corner $check, $width paths, worst [format %.2f [lindex $worst 0]] ps from [lindex $worst 1] to [lindex $worst 2]"

  # Print those paths with their clock trees
  with_output_to_variable text {
    report_checks -from $cells -to $data_pins -path_delay $delay -group_path_count $width -endpoint_path_count 1 \
      -sort_by_slack -format full_clock_expanded -fields {slew cap input_pins nets fanout} -digits 2 -no_line_splits
  }
  puts $file [string trimright $text]
  puts $file ""
}

# Report each loop register, given as name:register:width
foreach entry $::env(LOOP_REGISTERS) {
  lassign [split $entry :] loop register width

  # Find the bits of the register by name
  set escaped [string map {. \\. [ \\[ ] \\] $ \\$} $register]
  set bit_pattern [string map [list NAME $escaped] {^NAME\[([0-9]+)\](\$\S*)?$}]
  set names {}
  foreach cell [get_cells -quiet -regexp [string map [list NAME $escaped] {NAME\[[0-9]+\].*}]] {
    set name [get_full_name $cell]
    if {[regexp $bit_pattern $name -> bit]} {
      dict set names $name $bit
    }
  }
  if {![dict size $names]} {
    fail "$loop $corner, no register matches $register"
  }
  set found [lsort -integer [dict values $names]]
  set expected {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend expected $bit
  }
  if {$found ne $expected} {
    fail "$loop $corner, $register has bits [join $found ,], not 0 to [expr {$width - 1}]"
  }
  set cells [get_cells [dict keys $names]]
  set data_pins [get_pins -of_objects $cells -filter "name == D"]
  if {[llength $data_pins] != $width} {
    fail "$loop $corner, [llength $data_pins] of the $width bits of $register have a D pin"
  }

  # Collect the loop pins: clock pins and outputs of the register, the logic between and the data pins
  set forward {}
  foreach pin [get_fanout -from [get_pins -of_objects $cells -filter "direction == output"] -trace_arcs all] {
    dict set forward [get_full_name $pin] 1
  }
  set loop_pins {}
  foreach pin [get_fanin -to $data_pins -trace_arcs all] {
    set name [get_full_name $pin]
    if {[dict exists $forward $name]} {
      dict set loop_pins $name 1
    }
  }
  foreach pin [get_pins -of_objects $cells -filter "is_clock == 1"] {
    dict set loop_pins [get_full_name $pin] 1
  }

  # Find the disabled arcs with both ends among them
  set touching {}
  foreach arc $disabled {
    if {[dict exists $loop_pins [lindex $arc 0]] && [dict exists $loop_pins [lindex $arc 1]]} {
      lappend touching [lindex $arc 2]
    }
  }

  # Write the report head and the constraints
  set report $out_dir/${loop}_$corner.rpt
  set file [open $report w]
  puts $file "loop: $loop"
  puts $file "register: $register, $width bits"
  puts $file "corner: $corner"
  puts $file "mode: func, $sdc_file"
  puts $file "parasitics: extracted, [file tail $extraction_rules]"
  puts $file [format "clock: clk, period %.2f" $period]
  puts $file ""
  puts $file "section: constraints"
  foreach line $source_lines {
    puts $file $line
  }
  puts $file "exceptions in force: [expr {[llength $exceptions] ? [llength $exceptions] : "none"}]"
  foreach line $exceptions {
    puts $file "exception: $line"
  }
  foreach line $constants {
    puts $file "constant: $line"
  }
  foreach line $derates {
    puts $file "derate: $line"
  }
  puts $file "loop pins: [dict size $loop_pins]"
  puts $file "disabled arcs in the design: [llength $disabled]"
  puts $file "disabled arcs in the loop: [expr {[llength $touching] ? [llength $touching] : "none"}]"
  foreach line $touching {
    puts $file "disabled: $line"
  }
  puts $file ""

  # Write setup, then hold
  foreach check {setup hold} {
    report_loop_check $file $loop $register $names $check
  }
  puts $file "end of report"
  close $file
  puts "loop: $loop $corner, [dict size $loop_pins] loop pins, [llength $touching] disabled arcs on them, report $report"
}
