# Clock arrival at the registers

set build $::env(FLOW_BUILD)
set corner $::env(CLOCK_CORNER)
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

# Find the macros by their masters in the database
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
set macros {}
foreach master [dict keys $macro_masters] {
  foreach cell [get_cells -filter "ref_name == $master" *] {
    dict set macros [get_full_name $cell] 1
  }
}

# Collect the registers on port paths, scan data ports included
# scan_en is left out: case analysis holds it in every mode, and its fanout is every flop.
# A clock gate whose enable comes from a port is kept apart as a port gate.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend data_inputs $port
  }
}
set data_outputs [all_outputs]
set port_pins [concat \
  [get_fanout -from $data_inputs -endpoints_only -flat] \
  [get_fanin -to $data_outputs -startpoints_only -flat]]
set port_insts {}
foreach pin $port_pins {
  set name [get_full_name $pin]
  if {[regsub {/[^/]*$} $name {} inst]} {
    dict set port_insts $inst 1
  }
}
puts "clock: $corner, [llength $data_inputs] inputs and [llength $data_outputs] outputs reach [dict size $port_insts] instances"

# Classify every register clock pin
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
set rows {}
foreach {pins register_kind} [list [all_registers -clock_pins] flop $gate_pins gate] {
  foreach pin $pins {
    set name [get_full_name $pin]
    regsub {/[^/]*$} $name {} inst
    # Leave out the spare flops, whose clock pins are tied low
    if {[string match spare_* $inst]} continue
    set kind [expr {[dict exists $macros $inst] ? "macro" : $register_kind}]
    if {[dict exists $port_insts $inst]} {
      set kind "port $kind"
    }
    lappend rows [list $name $kind [get_property $pin arrival_max_rise]]
  }
}

# Write one line per clock pin
set csv_file $out_dir/clock_$corner.csv
set file [open $csv_file w]
puts $file "pin,kind,arrival_ps"
foreach row $rows {
  puts $file [join $row ,]
}
close $file
puts "clock: $corner, [llength $rows] clock pins written to $csv_file"
