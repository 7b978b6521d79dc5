# Floorplan

source flow/setup.tcl
source flow/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell area by top-level unit and macro area by master
set unit_area [dict create]
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set logic_area [expr {$logic_area + $area}]
  set unit [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
  set before [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0}]
  dict set unit_area $unit [expr {$before + $area}]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $logic_area $macro_area]

# Size the core at the starting utilization and aspect ratio
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {($logic_area + $macro_area) / $core_utilization}]
# The die, core plus the ring margin on each side, is the outline at the aspect ratio:
# die_aspect * (h + 2m) - 2m is the core width for a core height h.
set spread [expr {2 * $die_margin * ($die_aspect - 1)}]
set core_height [expr {(-$spread + sqrt($spread * $spread + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
# Of the row counts either side, keep the one whose core comes nearest the utilization.
set best_error inf
foreach rows [list [expr {floor($core_height / $row_height)}] [expr {ceil($core_height / $row_height)}]] {
  set height [expr {$rows * $row_height}]
  set width [expr {$die_aspect * ($height + 2 * $die_margin) - 2 * $die_margin}]
  set width [expr {round($width / $site_width) * $site_width}]
  set error [expr {abs($width * $height - $core_area)}]
  if {$error < $best_error} {
    set best_error $error
    set core_height $height
    set core_width $width
  }
}

puts [format "floorplan: core %.2f x %.2f um at %.1f%%" $core_width $core_height \
  [expr {100.0 * ($logic_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "floorplan: die %.3f x %.3f um, %.1f um2, aspect %.4f" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the macros by master and instance name, in index order
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $pattern $name -> index]} {
      error "floorplan: $name of $master_name does not match $pattern"
    }
    lappend found [list $index $inst]
  }
  lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

# The level banks are the level's macro beside the allocation and fill banks, 256x32 or 256x64
set level_master [lsearch -all -inline -not -regexp $macros {^(fakeram_256x128|fakeram7_64x256)$}]
if {[llength $level_master] != 1} {
  error "floorplan: the level names [llength $level_master] level-bank macros, not one"
}
set level_banks [find_macros $level_master {g_level_(?:bank|wide\.g_bank)\[(\d+)\]}]
set alloc_banks [find_macros fakeram_256x128 {g_alloc_bank\[(\d+)\]}]
set fill_banks [find_macros fakeram7_64x256 {g_fill_bank\[(\d+)\]}]
if {[llength $level_banks] != $level_bank_count || [llength $alloc_banks] != 2 || [llength $fill_banks] != 2} {
  error "floorplan: expected $level_bank_count level banks, 2 allocation banks and 2 fill banks"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
lassign [macro_size [lindex $level_banks 0]] lb_width lb_height
lassign [macro_size [lindex $alloc_banks 0]] ab_width ab_height
lassign [macro_size [lindex $fill_banks 0]] fb_width fb_height

# Size a pin channel for the hold buffers of the macro inputs that face it, plus any logic placed
# there, and for pin access: every signal pin leaves on M3 or M5, so half a vertical track each.
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_area [expr {[$hold_master getWidth] * [$hold_master getHeight] / double($dbu * $dbu)}]
set track_pitch [expr {[[[[ord::get_db] getTech] findLayer M5] getPitch] / double($dbu)}]

proc channel_width {insts length {logic 0.0}} {
  set inputs 0
  set pins 0
  foreach inst $insts {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      incr pins
      if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    }
  }
  set area [expr {$inputs * $::hold_buffers_per_pin * $::hold_area + $logic}]
  set width [expr {max($area / ($length * $::channel_density), $pins * $::track_pitch / 2)}]
  set width [expr {ceil(($width + 2 * $::macro_halo) / $::site_width) * $::site_width}]
  puts [format "floorplan: channel for %d macro pins (%d inputs) and %.0f um2 of logic, %.2f um" $pins $inputs $logic $width]
  return $width
}

proc unit_total {pattern} {
  set total 0.0
  dict for {unit area} $::unit_area {
    if {[string match $pattern $unit]} { set total [expr {$total + $area}] }
  }
  return $total
}

set ab_channel [channel_width $alloc_banks $ab_height [unit_total u_residue]]
set fb_channel [channel_width [lrange $fill_banks 0 0] $fb_height]
set lb_channel [channel_width [lrange $level_banks 0 1] $lb_height]

# Place macros on the site grid of the core, R0 or MY only
proc place_bank {inst x y orientation} {
  set x [expr {$::die_margin + round($x / $::site_width) * $::site_width}]
  set y [expr {$::die_margin + round($y / $::row_height) * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Centre column: allocation banks facing one shared channel
set centre [expr {$core_width / 2}]
set column_left [expr {$centre - $ab_channel / 2 - $ab_width}]
set column_right [expr {$centre + $ab_channel / 2 + $ab_width}]

# Share the height above and below the pair between ingress and egress by their area
set ingress_area [unit_total u_ingress]
set egress_area [unit_total u_egress]
set free_height [expr {$core_height - $ab_height}]
set ab_y [expr {$free_height * $egress_area / ($ingress_area + $egress_area)}]
puts [format "floorplan: ingress strip %.1f um for %.0f um2, egress strip %.1f um for %.0f um2" \
  [expr {$free_height - $ab_y}] $ingress_area $ab_y $egress_area]
place_bank [lindex $alloc_banks 0] $column_left $ab_y MY
place_bank [lindex $alloc_banks 1] [expr {$centre + $ab_channel / 2}] $ab_y R0

# South edge: fill banks beside the column, pins facing the egress logic between them
set fb0_x [expr {$column_left - $fb_channel - $fb_width}]
set fb1_x [expr {$column_right + $fb_channel}]
place_bank [lindex $fill_banks 0] $fb0_x 0 MY
place_bank [lindex $fill_banks 1] $fb1_x 0 R0

# North band: level banks in pairs above their lane columns, each pair facing one shared channel
set lb_y [expr {$core_height - $lb_height}]

# Leave a strip at each edge of the band for one market-data stage, sized for its scan flops
set scan_growth [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth] / double([[[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] getWidth])}]
set stage_area [expr {[unit_total u_md_pipe] * $scan_growth / 2}]
set market_strip [expr {ceil(($stage_area / ($lb_height * $channel_density) + $macro_halo) / $site_width) * $site_width}]
puts [format "floorplan: market-data strips %.2f um wide for %.0f um2 each" $market_strip $stage_area]

set west_width [expr {$column_left - $market_strip}]
set east_width [expr {$core_width - $market_strip - $column_right}]
set pair_centres {}
foreach pair {0 1 2 3} {
  if {$pair < 2} {
    lappend pair_centres [expr {$market_strip + $west_width * (2 * $pair + 1) / 4.0}]
  } else {
    lappend pair_centres [expr {$column_right + $east_width * (2 * ($pair - 2) + 1) / 4.0}]
  }
}

# Move the inner pairs outward where the level sets an ingress gap, and close the outer pairs up to the strips
# On a lower core the ingress strip above the allocation banks needs that width, so the gap is sized
# for the centre column and the pairs take what is left of each half.
if {[info exists ingress_gap] && $level_bank_count == 8} {
  set pair_width [expr {2 * $lb_width + $lb_channel}]
  set outer [expr {$market_strip + $pair_width / 2}]
  set inner [expr {$centre - $ingress_gap / 2 - $pair_width / 2}]
  set between [expr {$inner - $outer - $pair_width}]
  puts [format "floorplan: ingress gap %.2f um, %.2f um between the pairs of each half" $ingress_gap $between]
  if {$between < 2 * $macro_halo} {
    error "floorplan: no room for two level-bank pairs in each half beside an ingress gap of $ingress_gap um"
  }
  set pair_centres [list $outer $inner [expr {$core_width - $inner}] [expr {$core_width - $outer}]]
}

# Put the one pair of wide banks in each half next to the ingress gap, or in the middle of the half
# The pair's shared channel lies between its banks, so the inner bank's pins face away from the gap.
if {$level_bank_count == 4} {
  set pair_width [expr {2 * $lb_width + $lb_channel}]
  if {[info exists ingress_gap]} {
    set inner [expr {$centre - $ingress_gap / 2 - $pair_width / 2}]
  } else {
    set inner [expr {$market_strip + $west_width / 2}]
  }
  set beside [expr {$inner - $pair_width / 2 - $market_strip}]
  puts [format "floorplan: ingress gap %.2f um, %.2f um between the strip and the pair of each half" \
    [expr {$core_width - 2 * $inner - $pair_width}] $beside]
  if {$beside < $macro_halo} {
    error "floorplan: no room for the level-bank pair of each half beside the ingress gap"
  }
  set pair_centres [list $inner [expr {$core_width - $inner}]]
}

set pairs [lsearch -all $pair_centres *]
foreach pair $pairs pair_centre $pair_centres {
  set west [lindex $level_banks [expr {2 * $pair}]]
  set east [lindex $level_banks [expr {2 * $pair + 1}]]
  place_bank $west [expr {$pair_centre - $lb_channel / 2 - $lb_width}] $lb_y MY
  place_bank $east [expr {$pair_centre + $lb_channel / 2}] $lb_y R0
}

# Check the column height: ingress spreads between the inner bank pairs, egress between the fill banks
# The unit areas count only cells whose names carry the unit, so the need is a floor. Synthesis
# leaves about 70% of the cells unnamed.
set inner_east [expr {$level_bank_count / 2}]
set ingress_width [expr {[lindex [[lindex $level_banks $inner_east] getLocation] 0] - [[[lindex $level_banks [expr {$inner_east - 1}]] getBBox] xMax]}]
set ingress_width [expr {$ingress_width / double($dbu)}]
set egress_width [expr {$fb1_x - $fb0_x - $fb_width}]
set needed_height [expr {$ab_height + $ingress_area / ($ingress_width * $core_utilization) + $egress_area / ($egress_width * $core_utilization)}]
puts [format "floorplan: centre column needs %.1f um of the %.1f um core height, named cells only" $needed_height $core_height]
if {$core_height < $needed_height} {
  error "floorplan: core too low for the centre column"
}

# Place the pins by query from the floorplan's regions, in the edge, order and layer of the level's list
# Ingress stays between the edges of the centre column, egress between the fill banks and the
# market-data bus beside the band, so each port faces the logic that it serves. clk stands at the
# north centre and the chain ports one per column of the die, as on the released block.
set edge_pins [dict create north {} south {} west {} east {}]
set file [open $pin_order]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line edge place name layer_name
  if {[$block findBTerm $name] eq "NULL"} {
    error "floorplan: pin $name of $pin_order is not a port"
  }
  dict lappend edge_pins $edge [list $name $layer_name]
}
close $file

# Take each region from the placed macros
proc box_um {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
}
set band [list [lindex [box_um [lindex $level_banks 0]] 1] [expr {$die_margin + $core_height}]]
set pin_regions [dict create \
  north [list [lindex [box_um [lindex $alloc_banks 0]] 0] [lindex [box_um [lindex $alloc_banks 1]] 2]] \
  south [list [lindex [box_um [lindex $fill_banks 0]] 2] [lindex [box_um [lindex $fill_banks 1]] 0]] \
  west $band east $band]
set column_width [expr {$core_width / $scan_chains}]

# Spread an edge's pins over its region, clk and the chain ports held to their places
# A chain port among the region's pins takes its place in the spread, kept inside its column,
# and the pins between two held places are spread again between them.
proc spread_edge {edge pins low high} {
  set count [llength $pins]
  set first -1
  set last -1
  set places {}
  set columns {}
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $pins $i 0]
    set place ""
    set column ""
    if {$name eq "clk"} {
      set place [expr {$::die_width / 2}]
    } elseif {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> index]} {
      set column [list [expr {$::die_margin + $index * $::column_width}] [expr {$::die_margin + ($index + 1) * $::column_width}]]
    } else {
      if {$first < 0} { set first $i }
      set last $i
    }
    lappend places $place
    lappend columns $column
  }
  if {$first < 0} {
    error "floorplan: no region pin on the $edge edge"
  }

  # Put chain ports outside the region's run at their column centres
  for {set i 0} {$i < $count} {incr i} {
    set column [lindex $columns $i]
    if {$column ne "" && ($i < $first || $i > $last)} {
      lset places $i [expr {([lindex $column 0] + [lindex $column 1]) / 2}]
    }
  }

  # Spread the run between held places, then hold the chain ports inside their columns and spread again
  foreach pass {spread hold} {
    set held [list [list [expr {$first - 1}] $low]]
    for {set i $first} {$i <= $last} {incr i} {
      if {[lindex $places $i] ne ""} { lappend held [list $i [lindex $places $i]] }
    }
    lappend held [list [expr {$last + 1}] $high]
    foreach from [lrange $held 0 end-1] to [lrange $held 1 end] {
      lassign $from start start_place
      lassign $to end end_place
      set between [expr {$end - $start - 1}]
      for {set k 0} {$k < $between} {incr k} {
        lset places [expr {$start + 1 + $k}] [expr {$start_place + ($k + 0.5) * ($end_place - $start_place) / $between}]
      }
    }
    if {$pass eq "hold"} break
    set margin [expr {$::column_width / 8}]
    for {set i $first} {$i <= $last} {incr i} {
      set column [lindex $columns $i]
      if {$column ne ""} {
        lset places $i [expr {min(max([lindex $places $i], [lindex $column 0] + $margin), [lindex $column 1] - $margin)}]
      } elseif {[lindex $pins $i 0] ne "clk"} {
        lset places $i ""
      }
    }
  }

  # Snap each pin to a track of its layer, each start past the one before
  set tracks {}
  set previous -inf
  set last_track [dict create]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $pins $i] name layer_name
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set lines [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    set offset [lindex $lines 0]
    set pitch [expr {[lindex $lines 1] - $offset}]
    set half [expr {[$layer getWidth] / 2}]
    set target [expr {round([lindex $places $i] * $::dbu)}]
    set track [expr {$offset + round(($target - $offset) / double($pitch)) * $pitch}]
    set least [expr {$previous + $half + 1}]
    if {[dict exists $last_track $layer_name]} {
      set least [expr {max($least, [dict get $last_track $layer_name] + $pitch)}]
    }
    if {$track < $least} {
      set track [expr {$offset + int(ceil(($least - $offset) / double($pitch))) * $pitch}]
    }
    dict set last_track $layer_name $track
    set previous [expr {$track - $half}]
    set centre [expr {$track / double($::dbu)}]

    # Check the pin against its region, column or the die's centre
    set column [lindex $columns $i]
    if {$name eq "clk"} {
      set bounds [list [expr {$::die_width / 2 - 0.064}] [expr {$::die_width / 2 + 0.064}]]
    } elseif {$column ne ""} {
      set bounds $column
    } else {
      set bounds [list $low $high]
    }
    if {$centre < [lindex $bounds 0] || $centre > [lindex $bounds 1]} {
      error [format "floorplan: %s at %.3f um falls outside %.3f to %.3f um on the %s edge" $name $centre {*}$bounds $edge]
    }
    lappend tracks [list $name $layer_name $track]
  }
  return $tracks
}

# Place the pins of each edge and read back where they landed
set pin_count 0
foreach edge {north south west east} {
  lassign [dict get $pin_regions $edge] low high
  set tracks [spread_edge $edge [dict get $edge_pins $edge] $low $high]
  foreach item $tracks {
    lassign $item name layer_name track
    set along [expr {$track / double($dbu)}]
    set location [dict get [dict create north [list $along $die_height] south [list $along 0] \
      west [list 0 $along] east [list $die_width $along]] $edge]
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set landed [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {$landed != $track} {
      error "floorplan: $name landed at [expr {$landed / double($dbu)}] um, not on its track at $along um"
    }
    incr pin_count
  }
  puts [format "floorplan: %s edge, %d pins from %.3f to %.3f um, region %.3f to %.3f um" $edge [llength $tracks] \
    [expr {[lindex $tracks 0 2] / double($dbu)}] [expr {[lindex $tracks end 2] / double($dbu)}] $low $high]
}
puts "floorplan: $pin_count pins placed by region in the order of $pin_order"

set unplaced [lmap bterm [$block getBTerms] { if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} { $bterm getName } else continue }]
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
report_design_area

# Swap every flop for its scan twin
swap_scan_flops

# Hold each market-data stage in its strip at the height of the bus band
# The flops are rebuilt by the swap, so the regions come after it.
proc edge_region {name x_low x_high patterns} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(($::die_margin + $x_low) * $::dbu)}] \
    [expr {round(($::die_margin + $::lb_y) * $::dbu)}] \
    [expr {round(($::die_margin + $x_high) * $::dbu)}] \
    [expr {round(($::die_margin + $::core_height) * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$::block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "floorplan: region $name holds $members cells"
}

edge_region market_in 0 $market_strip {u_md_pipe.data1* u_md_pipe.valid1* u_md_pipe.u_gate1.*}
edge_region market_out [expr {$core_width - $market_strip}] $core_width {u_md_pipe.out_data* u_md_pipe.out_valid* u_md_pipe.u_gate2.*}
write_db $build/2_2_scan.odb

# Build the power grid
source flow/pdn.tcl
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
