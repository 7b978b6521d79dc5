# Database of a routed metal-only ECO

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)

# Read the layout views and the spliced DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $build/5_eco.def
write_db $build/5_eco.odb
