# batfish_pra synthesis

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

set_thread_count 8

# Read slow-corner cells of three threshold flavors, then the SRAMs
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_220122.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(FLOW_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Keep flops to those with a scan twin
# DFFHQx4 has no SDFH twin, and scan flops are swapped in after the floorplan.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the source and its polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the named modules apart, for a table of area by unit
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

# Read the design, with the level's defines
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_FILES)
link_design $top

# Time against the functional constraints, or a bare period for a unit alone
if {$::env(SYNTH_SDC) ne ""} {
  read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
  synthesize -effort high
} else {
  synthesize -period $::env(SYNTH_PERIOD)
}

# Write the netlist and its reports
write_netlist $out_dir/1_synth.v
report_results
report_cell_usage -flat
report_checks -path_count 5
