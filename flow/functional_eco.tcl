# Functional ECO on the released layout

set from_stage 5_start
set clock_tree_built 1
source flow/setup.tcl
source flow/scan.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set extraction_rules $platform/rcx_patterns.rules
source $::env(ECO_PLAN)

# Take the fillers out, so that new cells find free sites
remove_fillers

# Note every start cell and net with its state
set start_status [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_places [$inst getName] [$inst getLocation]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts "eco: start has [dict size $start_status] cells and [dict size $start_nets] nets without fillers"

global_route -start_incremental

# Note a start net whose pins change
set touched [dict create]
proc touch {net} {
  global touched start_nets
  if {$net ne "NULL" && [dict exists $start_nets [$net getName]]} {
    dict set touched [$net getName] $net
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc connect_pin {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [find_net $name]
  $iterm connect $net
  touch $net
}

# Make the new nets and cells
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set added {}
foreach item $eco_cells {
  lassign $item name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    connect_pin $inst $pin $net
  }
  lappend added $inst
}

# Make the new registers as scan flops of the same size and flavor
set registers {}
foreach item $eco_registers {
  lassign $item name master_name pins peers
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavor]} {
    error "eco: register $name is a $master_name, which has no scan twin"
  }
  # Escape the bus brackets as the start's register names have them, or readers of the DEF split the name.
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] $name]
  foreach {pin net} $pins {
    connect_pin $inst $pin $net
  }
  lappend added $inst
  lappend registers [list $inst $peers]
}
puts "eco: [llength $eco_cells] cells and [llength $registers] registers added, [llength $eco_nets] nets"

# Move the changed endpoints onto their new logic
set old_nets {}
foreach item $eco_reconnect {
  lassign $item name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no endpoint $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  connect_pin $inst $pin $net_name
  lappend old_nets $old
}
puts "eco: [llength $eco_reconnect] endpoints moved to new logic"

# Remove the start cells left without loads, output by output
proc drop_unloaded {net} {
  global removed touched
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} continue
    if {[$iterm isOutputSignal] && $other ne $net} {
      foreach load [$other getITerms] {
        if {[$load isInputSignal]} return
      }
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $other
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    touch $input
    drop_unloaded $input
  }
}
set removed {}
foreach net $old_nets {
  drop_unloaded $net
}
foreach name $removed {
  dict unset start_status $name
  dict unset start_places $name
}
set file [open $build/reports/eco_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file
puts "eco: [llength $removed] start cells removed"

# Seed each new cell at the weighted middle of the cells it joins
# A pin on a net of n pins weighs 1/(n-1), so a cell sits by its register
# rather than among the many loads of a select line.
set seeds [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    set x 0.0
    set y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      set pins [$net getITerms]
      if {[llength $pins] < 2} continue
      set share [expr {1.0 / ([llength $pins] - 1)}]
      foreach other $pins {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $start_status [$neighbour getName]]} {
          lassign [$neighbour getLocation] nx ny
        } elseif {[dict exists $seeds [$neighbour getName]]} {
          lassign [dict get $seeds [$neighbour getName]] nx ny
        } else {
          continue
        }
        set x [expr {$x + $share * $nx}]
        set y [expr {$y + $share * $ny}]
        set weight [expr {$weight + $share}]
      }
    }
    if {$weight > 0} {
      dict set seeds [$inst getName] [list [expr {round($x / $weight)}] [expr {round($y / $weight)}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $seeds [$inst getName]]} {
    error "eco: [$inst getName] joins no placed cell"
  }
  lassign [dict get $seeds [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Hold every start cell in place, or give back its status
proc hold_start_cells {hold} {
  global start_status block
  dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {!$hold} {
      $inst setPlacementStatus $status
    } elseif {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# Stop if a start cell has left its place
proc check_start_places {step} {
  global start_places block
  set moved 0
  dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place} {
      puts "eco: $name moved from $place to [$inst getLocation] in $step"
      incr moved
    }
  }
  if {$moved} {
    error "eco: $moved start cells moved in $step"
  }
}

# Place the new cells in free sites with every start cell held
proc place_new_cells {} {
  hold_start_cells 1
  detailed_placement
  hold_start_cells 0
  check_placement -verbose
  check_start_places "placement"
}
place_new_cells
set moved 0
foreach inst $added {
  lassign [dict get $seeds [$inst getName]] x y
  lassign [$inst getLocation] px py
  set moved [expr {$moved + abs($px - $x) + abs($py - $y)}]
}
puts [format "eco: new cells placed %.2f um on average from their seeds" [expr {$moved / double($dbu) / [llength $added]}]]

# Hang each new register on the clock leaf and the chain of its nearest peer
# A peer shares the register's clock in the changed RTL, and a hop between two
# registers on one leaf needs no hold cells in shift.
# A leaf takes at most a few new registers, so that its arrival hardly moves.
set leaf_new_sinks 3
set chained [dict create]
set successors {}
foreach item $registers {
  lassign $item inst peers
  lassign [$inst getLocation] x y
  set candidates {}
  foreach name $peers {
    set peer [$block findInst $name]
    if {$peer eq "NULL"} continue
    set leaf [[$peer findITerm CLK] getNet]
    if {[dict exists $chained $leaf] && [dict get $chained $leaf] >= $leaf_new_sinks} continue
    lassign [$peer getLocation] px py
    lappend candidates [list [expr {abs($px - $x) + abs($py - $y)}] $peer]
  }

  # Take the nearest peer whose chain successor sits on the same leaf and hangs straight on its output
  # The new register then shifts from and into one leaf, and no hold cells of the old hop are left behind.
  set best ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance peer
    set output [[$peer findITerm QN] getNet]
    set next [scan_successor $output]
    if {$next eq "" || [$next getNet] ne $output} continue
    if {[[$next getInst] findITerm CLK] ne "NULL" && [[[$next getInst] findITerm CLK] getNet] ne [[$peer findITerm CLK] getNet]} continue
    set best $peer
    set best_distance $distance
    break
  }
  if {$best eq ""} {
    error "eco: no peer for [$inst getName]"
  }
  foreach pin {CLK SE} {
    set net [[$best findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }

  # Link the register into the chain right after its peer
  set successor [scan_successor [[$best findITerm QN] getNet]]
  if {$successor eq ""} {
    error "eco: no chain after [$best getName]"
  }
  set feed [$successor getNet]
  if {[dict exists $start_status [[$successor getInst] getName]]} {
    lappend successors [[$successor getInst] getName]
  }
  $successor disconnect
  [$inst findITerm SI] connect $feed
  set output [[$inst findITerm QN] getNet]
  $successor connect $output
  touch $feed
  dict incr chained [[$best findITerm CLK] getNet]
  puts [format "eco: %s on %s after %s, %.2f um away" [$inst getName] [[[$best findITerm CLK] getNet] getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}
puts "eco: [llength $registers] registers on [dict size $chained] clock leaves"
set successors [lsort -unique $successors]
set file [open $build/reports/eco_scan_successors.txt w]
puts $file [join $successors \n]
close $file
puts "eco: [llength $successors] scan inputs of start cells moved to new registers"

# Keep repair off every start cell and net, or let it back on
proc hold_start_logic {hold} {
  global start_status start_nets block
  foreach inst [$block getInsts] {
    if {!$hold || [dict exists $start_status [$inst getName]]} {
      $inst setDoNotTouch $hold
    }
  }
  foreach net [$block getNets] {
    if {!$hold || [dict exists $start_nets [$net getName]]} {
      $net setDoNotTouch $hold
    }
  }
}

# Repair the new logic alone, on wires estimated from the placement
# Every start cell and net is held, so only new cells are sized and only new nets buffered.
hold_start_logic 1
hold_start_cells 1
estimate_parasitics -placement
repair_design
repair_timing -setup
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $routed_hold_margin
set_dont_use $delay_cells
hold_start_cells 0
check_start_places "repair"
place_new_cells
hold_start_logic 0

# Route the new and changed nets again
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wires of $rerouted start nets taken off, [dict size $touched] start nets changed pins"
# The router may shift a cell to reach a pin, so the start cells stay locked through it.
hold_start_cells 1
global_route -end_incremental
detailed_route -output_drc $build/reports/5_4_eco_drc.rpt -verbose 1
hold_start_cells 0
check_start_places "routing"

# Repair the new logic again on extracted wires, with the start held as before
hold_start_logic 1
hold_start_cells 1
set repair_drc_report $build/reports/5_4_eco_drc.rpt
set eco_setup_margin 20
source $::env(ECO_REPAIR_HOOK)
hold_start_cells 0
hold_start_logic 0
check_start_places "routed repair"

# Count the cells that the start lacks
set count 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr count
  }
}
puts "eco: $count cells added in all, [llength $removed] removed"

write_db $build/5_eco.odb
write_def $build/5_eco.def

# Report on extracted wires
source $::env(EXTRACT_HOOK)
set parasitics_ready 1
set report_stage 5_eco
source flow/report.tcl
