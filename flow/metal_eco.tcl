# Metal-only ECO connections

set from_stage 5_start
set clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
source $::env(ECO_PLAN)

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: no pin $pin on $inst_name"
  }
  return $iterm
}

# Free a held spare or tie net for the change, and hold it again after
# The spares and their tie nets are held against repair, which also bars rewiring them.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set held_nets {}
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend held_nets $other
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach other $held_nets {
    $other setDoNotTouch 1
  }
  $inst setDoNotTouch $held_inst
}

# Count the cells, their places and masters before any change
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Create the nets of the new logic
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "metal eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}

# Take the old drivers off their nets
foreach item $eco_disconnect {
  lassign $item inst_name pin net_name
  set iterm [find_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    error "metal eco: $inst_name/$pin is not on $net_name"
  }
  rewire $iterm NULL
}

# Move spare and tied pins onto their nets
foreach item $eco_connect {
  lassign $item inst_name pin net_name
  set iterm [find_iterm $inst_name $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal eco: no net $net_name"
  }
  rewire $iterm $net
}

# Check that no cell came, went, moved or changed master
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "metal eco: $changed cells differ from the start"
}

# Check every touched net for one driver and a load
set open 0
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers != 1 || $loads == 0} {
    puts "metal eco: net $name has $drivers drivers and $loads loads"
    incr open
  }
}
if {$open} {
  error "metal eco: $open touched nets are not driven once or have no load"
}
puts "metal eco: [llength $eco_new_nets] new nets, [llength $eco_disconnect] outputs let go,\
  [llength $eco_connect] pins moved, [llength $eco_nets] nets to route"

# Write the connected database and the nets to route
write_db $build/5_connect.odb
write_def $build/5_connect.def
set nets_file [open $build/5_connect.nets w]
foreach name $eco_nets {
  puts $nets_file $name
}
close $nets_file
