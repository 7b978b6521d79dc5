# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Refuse a block that has spares
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: the block already holds [$inst getName]"
  }
}

# Collect the keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "spares: [llength $keepouts] keep-outs from macros, regions and blockages"

# Size one cluster in two rows
set tie_masters [dict create]
foreach {level type} {low TIELOx1 high TIEHIx1} {
  dict set tie_masters $level [[ord::get_db] findMaster ${type}_ASAP7_75t_$spare_flavor]
}
set spare_masters [dict create]
set cluster_width [expr {[[dict get $tie_masters low] getWidth] + [[dict get $tie_masters high] getWidth]}]
dict for {type count} $spare_mix {
  set master [[ord::get_db] findMaster ${type}_ASAP7_75t_$spare_flavor]
  if {$master eq "NULL"} {
    error "spares: no master ${type}_ASAP7_75t_$spare_flavor"
  }
  dict set spare_masters $type $master
  incr cluster_width [expr {$count * [$master getWidth]}]
}
set half_width [expr {$cluster_width / 4 + $dbu}]
set half_height [expr {$row_height + $dbu}]

# Test a cluster box against the core and the keep-outs
proc clear_of_keepouts {x y} {
  set x0 [expr {$x - $::half_width}]
  set y0 [expr {$y - $::half_height}]
  set x1 [expr {$x + $::half_width}]
  set y1 [expr {$y + $::half_height}]
  if {$x0 < [$::core xMin] || $y0 < [$::core yMin] || $x1 > [$::core xMax] || $y1 > [$::core yMax]} {
    return 0
  }
  foreach keepout $::keepouts {
    lassign $keepout left bottom right top
    if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
      return 0
    }
  }
  return 1
}

# Pick the free point nearest a lattice cell's centre
proc free_point {x0 y0 x1 y1} {
  set candidates {}
  for {set i 0} {$i < 9} {incr i} {
    for {set j 0} {$j < 9} {incr j} {
      set x [expr {$x0 + ($x1 - $x0) * (2 * $i + 1) / 18}]
      set y [expr {$y0 + ($y1 - $y0) * (2 * $j + 1) / 18}]
      lappend candidates [list [expr {hypot($i - 4, $j - 4)}] $x $y]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    if {[clear_of_keepouts $x $y]} {
      return [list $x $y]
    }
  }
  return ""
}

# Spread the base clusters on the coarsest lattice that holds them
set unit_clusters [expr {[llength $spare_units] * $spare_unit_clusters}]
set base_clusters [expr {$spare_clusters - $unit_clusters}]
set core_width [$core dx]
set core_height [$core dy]
for {set rows 2} {$rows <= 40} {incr rows} {
  set columns [expr {max(1, round($rows * $core_width / double($core_height)))}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set point [free_point \
        [expr {[$core xMin] + $core_width * $column / $columns}] [expr {[$core yMin] + $core_height * $row / $rows}] \
        [expr {[$core xMin] + $core_width * ($column + 1) / $columns}] [expr {[$core yMin] + $core_height * ($row + 1) / $rows}]]
      if {$point ne ""} {
        lappend sites $point
      }
    }
  }
  if {[llength $sites] >= $base_clusters} break
}
if {[llength $sites] < $base_clusters} {
  error "spares: only [llength $sites] free lattice points for $base_clusters clusters"
}
set lattice_points [llength $sites]

# Drop the surplus where points crowd most
# Thinning by crowding, not by order, keeps a cluster in the narrow gaps between the level banks.
while {[llength $sites] > $base_clusters} {
  set closest inf
  for {set i 0} {$i < [llength $sites]} {incr i} {
    lassign [lindex $sites $i] x y
    for {set j 0} {$j < [llength $sites]} {incr j} {
      if {$i == $j} continue
      lassign [lindex $sites $j] other_x other_y
      set distance [expr {hypot($x - $other_x, $y - $other_y)}]
      if {$distance < $closest} {
        set closest $distance
        set crowded $i
      }
    }
  }
  set sites [lreplace $sites $crowded $crowded]
}
puts "spares: $base_clusters clusters on a lattice of $rows x $columns, $lattice_points points free of keep-outs"

# Bin the unit cells
set spacing [expr {round($spare_spacing * $dbu)}]
set unit_bins [dict create]
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit ni $spare_units} continue
  lassign [$inst getLocation] x y
  set key [list [expr {$x / $spacing}] [expr {$y / $spacing}]]
  set bin [expr {[dict exists $unit_bins $unit $key] ? [dict get $unit_bins $unit $key] : {0 0 0}}]
  lassign $bin count sum_x sum_y
  dict set unit_bins $unit $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  dict incr unit_cells $unit
}

# Add clusters at each unit's busiest bins
foreach unit $spare_units {
  if {![dict exists $unit_bins $unit]} {
    error "spares: no cell of $unit"
  }
  set ranked {}
  dict for {key bin} [dict get $unit_bins $unit] {
    lappend ranked $bin
  }
  set added 0
  foreach bin [lsort -integer -decreasing -index 0 $ranked] {
    if {$added == $spare_unit_clusters} break
    lassign $bin count sum_x sum_y
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    if {![clear_of_keepouts $x $y]} continue
    set crowded 0
    foreach site $sites {
      if {hypot($x - [lindex $site 0], $y - [lindex $site 1]) < $spacing} {
        set crowded 1
        break
      }
    }
    if {$crowded} continue
    lappend sites [list $x $y]
    incr added
  }
  if {$added < $spare_unit_clusters} {
    error "spares: room for only $added clusters beside $unit"
  }
  puts "spares: $added clusters beside $unit, at the busiest of its bins of $spare_spacing um ([dict get $unit_cells $unit] cells)"
}

# Build one cluster with inputs tied and outputs open
# Every flop input goes to the low tie, so that no spare flop is a clock sink or joins a chain.
# The flops stay free of dont_touch, which stops the tree builder.
proc make_cluster {index x y} {
  set block $::block
  set name [format "spare_%02d" $index]
  set ties [dict create]
  set cells {}
  dict for {level master} $::tie_masters {
    set tie [odb::dbInst_create $block $master ${name}_[lindex [split [$master getName] _] 0]]
    set net [odb::dbNet_create $block ${name}_tie_$level]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    $tie setDoNotTouch true
    dict set ties $level $net
    lappend cells $tie
  }
  dict for {type count} $::spare_mix {
    set master [dict get $::spare_masters $type]
    set level [expr {[$master isSequential] || $type ni $::spare_tie_high ? "low" : "high"}]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${name}_${type}_$k]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect [dict get $ties $level] }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch true
      }
      lappend cells $inst
    }
  }
  dict for {level net} $ties {
    $net setDoNotTouch true
  }

  # Lay out two rows for the legalizer
  set row_y [expr {[$::core yMin] + ($y - [$::core yMin]) / $::row_height * $::row_height}]
  set left [expr {$x - $::cluster_width / 4}]
  set offset 0
  set row 0
  foreach inst $cells {
    if {$row == 0 && $offset >= $::cluster_width / 2} {
      set offset 0
      set row 1
    }
    $inst setLocation [expr {$left + $offset}] [expr {$row_y - $row * $::row_height}]
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
  }
  return [llength $cells]
}

# Make every cluster
set created 0
set index 0
foreach site $sites {
  incr created [make_cluster $index {*}$site]
  incr index
}

# Report by type
dict for {level master} $tie_masters {
  puts "spares: [$master getName] $spare_clusters, tie $level"
}
set spare_area 0.0
dict for {type count} $spare_mix {
  set master [dict get $spare_masters $type]
  set total [expr {$count * $spare_clusters}]
  set spare_area [expr {$spare_area + $total * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isSequential]} {
    puts "spares: [$master getName] $total, clock and inputs tied low, no dont_touch"
  } else {
    puts "spares: [$master getName] $total, inputs tied [expr {$type in $spare_tie_high ? "high" : "low"}]"
  }
}
puts [format "spares: %d cells in %d clusters, %d spares and %d tie cells, %.1f um2 of spares" \
  $created $spare_clusters [expr {$created - 2 * $spare_clusters}] [expr {2 * $spare_clusters}] $spare_area]
