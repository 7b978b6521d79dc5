# Routing of a metal-only ECO

source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set def_in $::env(ECO_DEF_IN)
set net_list $::env(ECO_NETS)
set def_out $::env(ECO_DEF_OUT)
set def_start $::env(ECO_DEF_START)
file mkdir $build/reports
file delete $def_out

# Read the layout views and the reconnected layout
# The scratch session starts from the DEF, since holding nets as special wiring
# in a session read from the database crashes the router.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $def_in
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the changed nets
set changed [dict create]
set file [open $net_list]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: changed net $name is not in $def_in"
  }
  if {[$net isSpecial]} {
    error "eco_route: changed net $name is a special net"
  }
  if {[dict exists $changed $name]} {
    error "eco_route: changed net $name is listed twice"
  }
  dict set changed $name $net
}
close $file
if {[dict size $changed] == 0} {
  error "eco_route: $net_list lists no net"
}
puts "eco_route: [dict size $changed] changed nets from $net_list"

# Take the wires off the changed nets
set unwired 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco_route: wires of $unwired changed nets taken off"

# Hold every other net as special wiring with exactly its own shapes
# The router moves regular wires of other nets to make way, also under FIXED or
# dont_touch, but leaves special wiring alone.
set start [clock milliseconds]
set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts [format "eco_route: %d nets held as %d special shapes in %.1f s" $held $shapes \
  [expr {([clock milliseconds] - $start) / 1000.0}]]

# Lock every cell, so that the router shifts none to reach a pin
set places [dict create]
set cells 0
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  incr cells
}

# Route the changed nets
set start [clock milliseconds]
global_route -congestion_report_file $build/reports/eco_route_congestion.rpt
set drc_report $build/reports/eco_route_drc.rpt
proc count_markers {path} {
  if {![file exists $path]} {
    error "eco_route: no marker report $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "eco_route: $path holds no marker line that can be read"
  }
  return $count
}

# Route again from the wires where the router stops with markers left
# A further call goes on from the last wires, which cleared end-of-line markers between two changed nets.
set rounds 0
while {1} {
  detailed_route -output_drc $drc_report -verbose 1
  incr rounds
  set left [count_markers $drc_report]
  puts "eco_route: round $rounds leaves $left router markers"
  if {$left == 0 || $rounds == 3} break
}
puts [format "eco_route: routed in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Stop if a cell was added or moved
if {[llength [$block getInsts]] != $cells} {
  error "eco_route: the router changed the cell count from $cells to [llength [$block getInsts]]"
}
set moved 0
foreach inst [$block getInsts] {
  if {[dict get $places [$inst getName]] ne [$inst getLocation]} {
    puts "eco_route: [$inst getName] moved to [$inst getLocation]"
    incr moved
  }
}
if {$moved} {
  error "eco_route: the router moved $moved cells"
}

# Count the router's markers
set markers [count_markers $drc_report]
set file [open $drc_report]
set text [read $file]
close $file
puts "eco_route: $markers router markers, report $drc_report"

# List the held nets beside the markers
# A marker between changed nets often means that held wires take every track to the pins,
# so these nets are the candidates to add to the changed nets.
set neighbours_report $build/reports/eco_route_neighbours.txt
file delete $neighbours_report
if {$markers} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.2 * $dbu)}]
  set tech [[ord::get_db] getTech]
  set areas {}
  foreach {- x0 y0 x1 y1 layer} [regexp -all -inline \
      {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    lappend areas [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}] \
      [[$tech findLayer $layer] getRoutingLevel]]
  }
  set neighbours {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
        } else {
          set levels [list [[$box getTechLayer] getRoutingLevel]]
        }
        foreach area $areas {
          lassign $area x0 y0 x1 y1 level
          if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
          if {$level in $levels} {
            dict set neighbours [$net getName] 1
          }
        }
      }
    }
  }
  set file [open $neighbours_report w]
  puts $file [join [dict keys $neighbours] \n]
  close $file
  puts "eco_route: [dict size $neighbours] held nets beside the markers, listed in $neighbours_report"
}

# Join the boxes of one net that touch on one layer, and return the pin groups left apart
proc pin_groups {net} {
  set boxes {}
  set pins {}
  set node 0
  foreach iterm [$net getITerms] {
    foreach item [$iterm getGeometries] {
      lassign $item layer rect
      lappend boxes [list $node [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins $node
    incr node
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list $node [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins $node
    incr node
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          lappend boxes [list $node [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend boxes [list $node [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      incr node
    }
  }
  for {set i 0} {$i < $node} {incr i} {
    set parent($i) $i
  }
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] a layer x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] b other u0 v0 u1 v1
      if {$layer ne $other || $u0 > $x1 || $x0 > $u1 || $v0 > $y1 || $y0 > $v1} continue
      set root_a $a
      while {$parent($root_a) != $root_a} { set root_a $parent($root_a) }
      set root_b $b
      while {$parent($root_b) != $root_b} { set root_b $parent($root_b) }
      set parent($root_a) $root_b
    }
  }
  set roots {}
  foreach pin $pins {
    set root $pin
    while {$parent($root) != $root} { set root $parent($root) }
    lappend roots $root
  }
  return [llength [lsort -unique $roots]]
}

# Check that each changed net joins all its pins by metal
set opens 0
dict for {name net} $changed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    puts "eco_route: $name has fewer than two pins, nothing to route"
    continue
  }
  set groups [pin_groups $net]
  if {$groups > 1} {
    puts "eco_route: $name is open, its $pins pins in $groups groups"
    incr opens
  }
}
puts "eco_route: $opens of [dict size $changed] changed nets open"
if {$markers || $opens} {
  error "eco_route: $markers router markers and $opens open nets"
}

# Write the routed nets and splice them into the reconnected layout
set scratch $build/eco_route_scratch.def
write_def $scratch
puts [exec python3 flow/eco_splice.py --start $def_start --patched $def_in --routed $scratch --nets $net_list \
  --output $def_out 2>@1]
