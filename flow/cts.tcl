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

# Split a set of clock pins into compact groups of at most the given size, halving across the longer side
proc split_sinks {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set keyed [lmap pin $pins x $xs y $ys { list $pin [expr {$axis == 1 ? $x : $y}] }]
  set sorted [lmap pair [lsort -real -index 1 $keyed] { lindex $pair 0 }]
  # Cut at a multiple of the group size, so that every group but one comes out full
  set groups [expr {int(ceil([llength $pins] / double($size)))}]
  set cut [expr {($groups / 2) * $size}]
  concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_sinks [lrange $sorted $cut end] $size]
}

# Take every clock gate in SLVT
# A gate sits a tree level or more above its registers, so its enable has the least time of any
# path from the same register or port. The SLVT gate needs 25 to 30 ps less enable setup at SS.
set gate_master [[ord::get_db] findMaster $gate_cell]
set swapped 0
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && [$gate getMaster] ne $gate_master} {
    $gate swapMaster $gate_master
    incr swapped
  }
}
puts "clock: $swapped clock gates taken to $gate_cell"

# Clone each clock gate, one gate per compact group of its registers, placed at the group's centre
# A gate over hundreds of registers needs two or three tree levels below it, and the tree
# builder delays every free branch to match the deepest gated one. A clone over one group
# needs a single leaf buffer, so the whole tree is shallower.
set clones 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap pin [$gated_net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
  set groups [split_sinks $sinks $gate_group_size]
  set index 0
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $group {
      lassign [$pin getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
      [$clone findITerm GCLK] connect $clone_net
      foreach pin $group {
        $pin disconnect
        $pin connect $clone_net
      }
      incr clones
    }
    $clone setLocation [expr {round([lindex $centre 0] * $dbu)}] [expr {round([lindex $centre 1] * $dbu)}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
puts "clock: $clones clock gate clones for groups of at most $gate_group_size registers"

# Buffer the enables, which now reach every clone
estimate_parasitics -placement
repair_design
detailed_placement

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

# Drive the trunk's root buffer straight from the pin
# The tree builder puts a buffer of its own on the pin's net, ahead of the root buffer,
# which adds one stage to every clock path.
set root_input [[$block findInst clock_root] findITerm A]
set root_driver [[$root_input getNet] getFirstOutput]
if {$root_driver ne "NULL"} {
  set extra [$root_driver getInst]
  set extra_name [$extra getName]
  if {[[$extra findITerm A] getNet] ne $clock_net} {
    error "clock: $extra_name drives the root buffer but is not on the clk net"
  }
  set extra_net [$root_input getNet]
  unset_dont_touch clock_root
  $root_input disconnect
  $root_input connect $clock_net
  set_dont_touch clock_root
  odb::dbInst_destroy $extra
  odb::dbNet_destroy $extra_net
  puts "clock: $extra_name taken off the pin's net"
}

# Clock the market-data input stage one tree level early
# Its 390 ps input budget leaves the least room of any port path. A stage clocked late
# needs hold buffers on every bit at FF, and those take the setup margin at SS.
set early_gates 0
set gates [lmap inst [$block getInsts] { if {[string match $early_gate_pattern [$inst getName]]} { set inst } else continue }]

# Time the input of each gate's leaf buffer, which the gate moves to
# Leaf buffers differ in delay, so one level up is earlier for some gates than for others. A gate
# whose leaf input comes more than early_gate_window before the median stays on its leaf. Moved
# alike, four of the four-lane block's 16 gates came 15 ps ahead of the rest, and their registers
# 43.2 ps ahead of the port registers' mean (run 21b).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_arrivals {}
foreach gate $gates {
  set leaf [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$leaf eq "NULL"} {
    error "clock: [$gate getName] has no clock driver"
  }
  set arrival [get_property [get_pins "[[$leaf getInst] getName]/A"] arrival_max_rise]
  dict set leaf_arrivals [$gate getName] $arrival
}
set sorted [lsort -real [dict values $leaf_arrivals]]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]

foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf [[$leaf_net getFirstOutput] getInst]
  if {![string match clkbuf* [$leaf getName]]} {
    error "clock: [$gate getName] hangs on [$leaf getName], not on a tree buffer"
  }
  set arrival [dict get $leaf_arrivals [$gate getName]]
  if {$arrival < $median - $early_gate_window} {
    puts [format "clock: %s stays on %s, whose input at %.1f ps is %.1f ps before the median" \
      [$gate getName] [$leaf getName] $arrival [expr {$median - $arrival}]]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [[$leaf findITerm A] getNet]
  incr early_gates

  # Take out a leaf buffer that is left without loads
  if {[llength [$leaf_net getITerms]] == 1} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
}
puts "clock: $early_gates gates of $early_gate_pattern one level early"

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
unset_dont_use $hold_cells
set_dont_use $plain_buffers
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $plain_buffers
set_dont_use $hold_cells
detailed_placement
check_placement

write_db $build/4_cts.odb
write_def $build/4_cts.def

set report_stage 4_cts
source flow/report.tcl
report_clock_skew -corner ss > $report_dir/4_cts_skew.rpt
report_clock_skew -corner ff >> $report_dir/4_cts_skew.rpt
