# SRAM input timing

set build $::env(FLOW_BUILD)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set grade $::env(PRA_GRADE)
set out_dir $::env(SRAM_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

proc fail {message} {
  puts "sram: FAIL, $message"
  exit 1
}

if {$mode ni {func shift}} {
  fail "TIMING_MODE is $mode, not func or shift"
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

# Time the routed wires with the mode's constraints
set clock_tree_built 1
read_sdc constraints/batfish_pra_$mode.sdc
set_propagated_clock [all_clocks]
set extraction_rules $platform/rcx_patterns.rules
source $::env(EXTRACT_HOOK)
set period [get_property [get_clocks clk] period]
set expected $::env(SRAM_CHECK_PS)

# Take the SRAM check derate off, for the run that must fail
if {[info exists ::env(SRAM_NO_CHECK_DERATE)]} {
  set_timing_derate -early 1.0 -cell_check [get_lib_cells */fakeram*]
  set_timing_derate -late 1.0 -cell_check [get_lib_cells */fakeram*]
}

# Take the worst setup and hold slack of each input group of each SRAM
set srams {}
foreach macro $::env(FLOW_MACROS) {
  set cells [get_cells -quiet -filter "ref_name == $macro" *]
  if {![llength $cells]} {
    fail "no instance of $macro"
  }
  lappend srams {*}$cells
}
if {[llength $srams] != [llength [get_cells -filter "ref_name =~ fakeram*" *]]} {
  fail "[llength $srams] SRAMs of the listed macros among [llength [get_cells -filter "ref_name =~ fakeram*" *]]"
}
set file [open $out_dir/sram_${mode}_${corner}_$grade.csv w]
puts $file "sram,macro,input,pins,setup_slack_ps,hold_slack_ps"
set worst [dict create setup {} hold {}]
foreach sram $srams {
  set name [get_full_name $sram]
  set master [get_property $sram ref_name]
  foreach input {addr_in wd_in we_in ce_in} {
    set pins [get_pins -quiet $name/$input*]
    if {![llength $pins]} {
      fail "$name has no $input pin"
    }
    set setup ""
    set hold ""
    foreach pin $pins {
      set slack_setup [get_property $pin slack_max]
      set slack_hold [get_property $pin slack_min]
      if {![string is double -strict $slack_setup] || ![string is double -strict $slack_hold]} {
        fail "[get_full_name $pin] is not timed"
      }
      if {$setup eq "" || $slack_setup < $setup} {
        set setup $slack_setup
        set setup_pin $pin
      }
      if {$hold eq "" || $slack_hold < $hold} {
        set hold $slack_hold
        set hold_pin $pin
      }
    }
    puts $file [format "%s,%s,%s,%d,%.1f,%.1f" $name $master $input [llength $pins] $setup $hold]
    foreach check {setup hold} {
      set slack [set $check]
      set current [dict get $worst $check]
      if {$current eq "" || $slack < [lindex $current 0]} {
        dict set worst $check [list $slack [set ${check}_pin]]
      }
    }
  }
}
close $file

# Show the check of each worst path, which must carry the SRAM derate
foreach check {setup hold} {
  lassign [dict get $worst $check] slack pin
  set report $out_dir/sram_${mode}_${corner}_${grade}_$check.rpt
  sta::redirect_file_begin $report
  report_checks -to $pin -path_delay [expr {$check eq "setup" ? "max" : "min"}] -format full_clock_expanded -digits 2
  sta::redirect_file_end
  set margin ""
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $check time" $line -> increment]} {
      set margin [format %.2f [expr {abs($increment)}]]
    }
  }
  close $stream
  if {$margin eq ""} {
    fail "no library $check time in $report"
  }
  puts [format "sram: %s %s grade %s, worst %s slack %.1f ps at %s, library %s time %s ps" \
    $mode $corner $grade $check $slack [get_full_name $pin] $check $margin]
  if {$margin != $expected} {
    fail "library $check time $margin ps at [get_full_name $pin], not $expected ps"
  }
}
puts "sram: $mode $corner grade $grade, period $period ps, [llength $srams] SRAMs written to $out_dir/sram_${mode}_${corner}_$grade.csv"
