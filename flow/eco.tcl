# Routing ECO

set from_stage 5_route
set clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set extraction_rules $platform/rcx_patterns.rules

# Collect the cells named by the router's markers
set markers 0
set marked {}
set report [open $build/reports/5_3_repair_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
  foreach {- name} [regexp -all -inline {inst:(\S+)} $line] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: marker cell $name is not in the database"
    }
    dict set marked $name $inst
  }
}
close $report
puts "eco: $markers router markers on [dict size $marked] cells"

if {[dict size $marked] > 0} {
  global_route -start_incremental

  # Move each marked cell to a spot with free sites on both sides
  # The markers are pins hemmed in by a neighbour and the rails, so a cell that keeps
  # two sites clear each side gets its pins back. Every other cell is locked meanwhile.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $marked [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [dict keys $marked] -left 2 -right 2
  detailed_placement
  set_placement_padding -instances [dict keys $marked] -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach {name inst} $marked {
    lassign [$inst getLocation] x y
    puts [format "eco: %s now at %.3f %.3f" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }

  # Take the wires off every net of a moved cell and route them again
  set nets {}
  foreach inst [dict values $marked] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $build/reports/5_4_eco_drc.rpt -verbose 1
} else {
  file copy -force $build/reports/5_3_repair_drc.rpt $build/reports/5_4_eco_drc.rpt
}
write_db $build/5_eco.odb
write_def $build/5_eco.def

# Report on extracted wires
source $::env(EXTRACT_HOOK)
set parasitics_ready 1
set report_stage 5_eco
source flow/report.tcl
