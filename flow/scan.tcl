# Scan insertion

# Swap each flop for the scan flop of the same size and flavor
# The twins have two more pins, so each flop is rebuilt under its own name.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavor]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }

  # Count what is left
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      puts "scan: [$inst getName] ([$master getName]) has no scan twin"
      incr plain
    }
  }
  puts "scan: $swapped flops swapped, $plain left without scan"
  if {$plain} {
    error "scan: $plain flops left without scan"
  }
}

# Remove a driver whose output nothing reads any more, and the net with it
proc remove_dead_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  if {[llength [$net getBTerms]]} return
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Give a port or flop output a net, making one if it has none
proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Stitch chains by location, each from its north scan input to its south scan output
# Flops are split into equal columns from west to east, then visited in bands from north to
# south, alternating direction from band to band to keep the hops short.
proc stitch_scan_chains {chains band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
  }
  set flops [lsort -real -index 0 $flops]
  set count [llength $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set ordered {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop x y inst
      set row [expr {int(floor(-$y / $band))}]
      set across [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $row $across $inst]
    }
    set ordered [lsort -real -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    # Link scan_in, each flop's QN to the next SI, and the last QN to scan_out through a port buffer
    set scan_in [$block findBTerm scan_in\[$chain\]]
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set previous [net_of $scan_in scan_in\[$chain\]]
    foreach item $ordered {
      set inst [lindex $item 2]
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] [$inst getName]_scan]
    }
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      remove_dead_driver $tied
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    set output [odb::dbNet_create $block scan_out\[$chain\]]
    [$buffer findITerm Y] connect $output
    $scan_out connect $output
    puts "scan: chain $chain has [llength $ordered] flops"
  }
}

# Find the next scan input behind a net, through buffers and inverters that repair put in
proc scan_successor {net} {
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match scan_out_buffer_* [$inst getName]]} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Order each chain by clock leaf, keeping its flops, ends and direction
# Neighbours on one leaf net share their whole clock path, so the shift needs no hold cells between them.
# Leaf groups follow each other in the order of their mean place on the chain.
proc restitch_by_clock_leaf {chains} {
  set block [ord::get_db_block]
  set traced 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set head [[$block findBTerm scan_in\[$chain\]] getNet]
    set first_input [scan_successor $head]
    set first_net [$first_input getNet]
    set flops {}
    set input $first_input
    while {$input ne "" && [[$input getMTerm] getName] eq "SI"} {
      set flop [$input getInst]
      lappend flops $flop
      set input [scan_successor [[$flop findITerm QN] getNet]]
    }
    if {$input eq "" || [[$input getInst] getName] ne "scan_out_buffer_$chain"} {
      error "scan: chain $chain breaks after [llength $flops] flops"
    }
    incr traced [llength $flops]

    # Group by the net at the clock pin, in order of mean chain position
    set groups [dict create]
    set index 0
    foreach flop $flops {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
      incr index
    }
    set keyed {}
    dict for {leaf members} $groups {
      set sum 0
      foreach member $members { incr sum [lindex $member 0] }
      lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
    }
    set ordered {}
    foreach group [lsort -real -index 0 $keyed] {
      foreach member [lindex $group 1] { lappend ordered [lindex $member 1] }
    }

    # Rewire the scan inputs, then drop buffers left without loads
    set old_nets {}
    set previous $first_net
    foreach flop $ordered {
      set input [$flop findITerm SI]
      lappend old_nets [$input getNet]
      $input disconnect
      $input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set tail [[$block findInst scan_out_buffer_$chain] findITerm A]
    lappend old_nets [$tail getNet]
    $tail disconnect
    $tail connect $previous
    foreach net [lsort -unique $old_nets] {
      remove_dead_driver $net
    }
    puts "scan: chain $chain reordered over [dict size $groups] clock leaves, [llength $ordered] flops"
  }

  # Check that the chains hold every scan flop but the spares, which stay off them
  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr total }
  }
  if {$traced != $total} {
    error "scan: chains hold $traced of $total scan flops"
  }
}
