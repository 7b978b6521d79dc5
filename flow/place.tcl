# Placement

set from_stage 2_floorplan
source flow/setup.tcl
source flow/scan.tcl

# Buffer the ports
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Hold the market-data port buffers in the strips of their stages, where the level asks for it
# With the outer level-bank pairs closed up to the strips, the placer puts these buffers and the
# inverters behind the stage-2 flops under the band, and every bit then leaves its strip and comes
# back. Buffers and inverters are followed from each port over point-to-point nets up to the flops.
if {[info exists strip_port_cells]} {
  set block [ord::get_db_block]
  foreach {region pattern} {market_in md_in_* market_out md_out_*} {
    set group [$block findGroup $region]
    set members {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      set front [list [$bterm getNet]]
      while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[llength [$net getITerms]] > 2} continue
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {$inst in $members || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
          lappend members $inst
          foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getMTerm] getSigType] eq "SIGNAL"} {
              lappend front [$other getNet]
            }
          }
        }
      }
    }
    foreach inst $members {
      $group addInst $inst
    }
    puts "place: region $region takes [llength $members] port buffers and inverters"
  }
}

# Spread the cells, then stitch the chains where their flops landed
global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_chains $scan_band
write_db $build/3_1_global.odb

# Place again with the chains in
global_placement -incremental -timing_driven -density $place_density

# Add the spare cells, clear of the chains
source flow/spares.tcl

# Repair slew, load and setup, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

write_db $build/3_place.odb
write_def $build/3_place.def

set report_stage 3_place
source flow/report.tcl
