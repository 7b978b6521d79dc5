# Clock tree

set from_stage 3_place
source flow/setup.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Place the root buffer under the clk pin, at the north end of the centre column
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set clock_net [$block findNet clk]
make_net clock_trunk
make_instance clock_root $trunk_buffer
place_inst -name clock_root -location [list $centre_x [expr {$core_bottom + $core_height - 2.0}]]
connect_pin clk clock_root/A
connect_pin clock_trunk clock_root/Y

# Place one tap buffer per band down the centre column, each feeding the whole width of its band
set tap_nets {}
for {set tap 0} {$tap < $clock_taps} {incr tap} {
  set y [expr {$core_bottom + $core_height * ($tap + 0.5) / $clock_taps}]
  make_net clock_tap_$tap
  make_instance clock_tap_buffer_$tap $trunk_buffer
  place_inst -name clock_tap_buffer_$tap -location [list $centre_x $y]
  connect_pin clock_trunk clock_tap_buffer_$tap/A
  connect_pin clock_tap_$tap clock_tap_buffer_$tap/Y
  lappend tap_nets clock_tap_$tap
}
set_dont_touch [concat clock_root [lmap tap $tap_nets { string map {tap tap_buffer} $tap }]]

# Move every register, SRAM and clock gate to the tap of its band
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[$inst getName] == "clock_root"} continue
  lassign [$pin getAvgXY] found x y
  set y [expr {($y - [$core yMin]) / double($dbu)}]
  set tap [expr {min($clock_taps - 1, max(0, int($y * $clock_taps / $core_height)))}]
  $pin disconnect
  $pin connect [$block findNet clock_tap_$tap]
}
detailed_placement

# Build the branches from each tap, gated branches balanced against free ones
clock_tree_synthesis -root_buf $trunk_buffer -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew $clock_skew
detailed_placement

# Feed the SRAMs' own leaf buffers from copies of tree buffers the set number of levels higher up
# The early edge takes part of the SRAM input hold, and setup into the macros has the room. A copy
# beside the original, on the same input net, adds one pin there and leaves the other branches alone.
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set copies [dict create]
foreach inst $macros {
  set pin [$inst findITerm clk]
  if {[llength [[$pin getNet] getITerms]] > 2} {
    error "clock: [$inst getName] shares its leaf buffer with other sinks"
  }
  set leaf [[[$pin getNet] getFirstOutput] getInst]
  set driver $leaf
  for {set level 0} {$level <= $macro_clock_lead} {incr level} {
    set upper [[[$driver findITerm A] getNet] getFirstOutput]
    if {$upper eq "NULL" || ![string match clkbuf* [[$upper getInst] getName]]} break
    set driver [$upper getInst]
  }

  # Make one copy for each buffer, shared by the SRAMs below it
  set original [$driver getName]
  if {![dict exists $copies $original]} {
    set copy ${original}_early
    make_net ${copy}_net
    make_instance $copy [[$driver getMaster] getName]
    lassign [$driver getLocation] x y
    place_inst -name $copy -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    [[$block findInst $copy] findITerm A] connect [[$driver findITerm A] getNet]
    connect_pin ${copy}_net $copy/Y
    dict set copies $original ${copy}_net
  }
  set leaf_input [$leaf findITerm A]
  $leaf_input disconnect
  $leaf_input connect [$block findNet [dict get $copies $original]]
  puts [format "clock: %s by %s from a copy of %s" [$inst getName] [$leaf getName] $original]
}
detailed_placement

# Order each scan chain by clock leaf
source flow/scan.tcl
restitch_by_clock_leaf $scan_chains

# Count port budgets from the tree's mean arrival
set clock_tree_built 1
read_sdc constraints/batfish_pra.sdc
estimate_parasitics -placement

# Repair setup, then hold with a margin for extraction
repair_timing -setup
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
check_placement

write_db $build/4_cts.odb
write_def $build/4_cts.def

set report_stage 4_cts
source flow/report.tcl
report_clock_skew -corner ss > $report_dir/4_cts_skew.rpt
report_clock_skew -corner ff >> $report_dir/4_cts_skew.rpt
