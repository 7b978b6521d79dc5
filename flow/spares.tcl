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

# Pick the free point nearest a box's centre, from a grid of steps x steps points
proc free_point {x0 y0 x1 y1 {steps 9}} {
  set candidates {}
  set middle [expr {($steps - 1) / 2.0}]
  for {set i 0} {$i < $steps} {incr i} {
    for {set j 0} {$j < $steps} {incr j} {
      set x [expr {$x0 + ($x1 - $x0) * (2 * $i + 1) / (2 * $steps)}]
      set y [expr {$y0 + ($y1 - $y0) * (2 * $j + 1) / (2 * $steps)}]
      lappend candidates [list [expr {hypot($i - $middle, $j - $middle)}] $x $y]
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

# Give every region of the spare check's map with a quarter of its area free a cluster
# Thinning by crowding can leave such a region empty, and legalizing can carry a cluster placed
# near a region's edge into the next one. So a region counts as held only by a cluster at least
# spare_map_margin inside it, and an empty one takes the nearest cluster that no region needs:
# one near an edge, or one of two or more inside a region.
lassign $spare_map map_columns map_rows
set map_width [expr {[$core dx] / double($map_columns)}]
set map_height [expr {[$core dy] / double($map_rows)}]
set map_margin [expr {round($spare_map_margin * $dbu)}]
proc map_inside {x y} {
  set column [expr {int(($x - [$::core xMin]) / $::map_width)}]
  set row [expr {int(($y - [$::core yMin]) / $::map_height)}]
  set left [expr {[$::core xMin] + $column * $::map_width + $::map_margin}]
  set bottom [expr {[$::core yMin] + $row * $::map_height + $::map_margin}]
  if {$x < $left || $x > $left + $::map_width - 2 * $::map_margin || $y < $bottom || $y > $bottom + $::map_height - 2 * $::map_margin} {
    return ""
  }
  return [list $column $row]
}
set step [expr {$dbu / 2}]
set moved 0
for {set row 0} {$row < $map_rows} {incr row} {
  for {set column 0} {$column < $map_columns} {incr column} {
    set x0 [expr {round([$core xMin] + $column * $map_width)}]
    set y0 [expr {round([$core yMin] + $row * $map_height)}]
    set x1 [expr {round([$core xMin] + ($column + 1) * $map_width)}]
    set y1 [expr {round([$core yMin] + ($row + 1) * $map_height)}]

    # Sample the free area on a 0.5 um grid
    set free 0
    set points 0
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
        incr points
        set clear 1
        foreach keepout $keepouts {
          lassign $keepout left bottom right top
          if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            set clear 0
            break
          }
        }
        incr free $clear
      }
    }
    if {$free < $spare_map_free * $points} continue

    # Count the clusters held inside each region
    set counts [dict create]
    foreach site $sites {
      set region [map_inside {*}$site]
      if {$region ne ""} {
        dict incr counts $region
      }
    }
    if {[dict exists $counts [list $column $row]]} continue

    # Move the nearest base cluster that no region needs
    set centre_x [expr {($x0 + $x1) / 2.0}]
    set centre_y [expr {($y0 + $y1) / 2.0}]
    set donor -1
    set nearest inf
    for {set i 0} {$i < $base_clusters} {incr i} {
      lassign [lindex $sites $i] x y
      set region [map_inside $x $y]
      if {$region ne "" && [dict get $counts $region] < 2} continue
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set donor $i
      }
    }

    # Search the region's inside on a 0.5 um grid, since the free area may lie in strips beside
    # macros. Where the inside has no room, a cluster near the region's edge stays, or else one
    # goes anywhere in the region.
    set steps [expr {int(($x1 - $x0) / $step)}]
    set point [free_point [expr {$x0 + $map_margin}] [expr {$y0 + $map_margin}] \
      [expr {$x1 - $map_margin}] [expr {$y1 - $map_margin}] $steps]
    if {$point eq ""} {
      set near_edge 0
      foreach site $sites {
        lassign $site x y
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set near_edge 1
        }
      }
      if {$near_edge} {
        puts "spares: region $column$row keeps a cluster near its edge, with no room inside"
        continue
      }
      set point [free_point $x0 $y0 $x1 $y1 $steps]
    }
    if {$donor < 0 || $point eq ""} {
      error "spares: no cluster or free point for region $column$row of the spread map"
    }
    puts [format "spares: cluster moved into region %d%d, %.0f%% free" $column $row [expr {100.0 * $free / $points}]]
    lset sites $donor $point
    incr moved
  }
}
puts "spares: $moved clusters moved into regions of the spread map"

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
