# Flow setup

source flow/settings.tcl

# Take the level's own settings, release 1.4's unless the build names another level
set level batfish_pra
if {[info exists ::env(FLOW_LEVEL)]} {
  set level $::env(FLOW_LEVEL)
}
source flow/$level.tcl

# Take a trial's changes last, where a check is run on a changed floorplan
if {[info exists ::env(FLOW_TRIAL)]} {
  source $::env(FLOW_TRIAL)
}

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(FLOW_BUILD)
set design batfish_pra
set macros $::env(FLOW_MACROS)

# Load the stage before, or the layout views
if {[info exists from_stage]} {
  read_db $build/$from_stage.odb
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

# Read both corners in three threshold flavors
# The SRAMs ship one typical view, which serves both corners under a wider derate.
define_corners ss ff
foreach corner {ss ff} {
  set pvt [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Link the netlist on the first stage
if {![info exists from_stage]} {
  read_verilog $build/1_synth.v
  link_design $design
}

# Read the flow constraints, with scan_en free
if {[info exists sdc_file]} {
  read_sdc $sdc_file
} else {
  read_sdc constraints/batfish_pra.sdc
}

# Set wire parasitics
# The platform gives M8 and M9 no resistance, which the grid analysis needs.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

# Keep repair to cells that scan insertion and the tree can use
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* ICG*}

# Keep the delay cells for hold repair alone
# Setup and slew repair otherwise size port buffers down to them, which costs setup once routed.
# Each is named in full, because a name taken off the list does not lift a pattern's entry.
set delay_cells {}
foreach size {1 2 3 4} {
  foreach vt {R L SL} {
    lappend delay_cells HB${size}xp67_ASAP7_75t_$vt
  }
}
set_dont_use $delay_cells

# Repair hold with SLVT delay cells alone
# Their SS delay is 1.7 times their FF delay, against 2.0 for RVT, so a hold fix at FF costs
# the least setup at SS. Each leaks about 2 nW at TT.
set hold_cells [lsearch -all -inline $delay_cells *_SL]
set plain_buffers [lsort -unique [lmap cell [get_lib_cells */BUFx*] { get_name $cell }]]

# Keep signals to M7, below the power mesh, once tracks exist
if {[info exists from_stage]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
