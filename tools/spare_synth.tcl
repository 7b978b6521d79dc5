# Mapping of ECO logic onto the spare types

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir $::env(SPARE_OUT)

set_thread_count 1

# Read the spares' flavor only
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz]
}

# Bar every cell but the spare types
set allowed {}
foreach type $::env(SPARE_TYPES) {
  lappend allowed ${type}_ASAP7_75t_R
}
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  if {$name ni $allowed} {
    lappend barred $name
  }
}
set_dont_use $barred

# Map the cone against the times of its ends in the start
read_rtl -top eco_cone $::env(SPARE_CONE)
link_design eco_cone
read_sdc $::env(SPARE_SDC)
synthesize -effort high

write_netlist $out_dir/mapped.v
report_cell_usage -flat
report_checks -path_count 3
