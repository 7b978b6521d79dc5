# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Show cells and macros without wires, or the macros and clock wires of a routed layout
set options {}
if {[info exists ::env(PICTURE_CLOCK)]} {
  foreach layer {M1 M2 M3 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
  }
  foreach kind {Signal Power Ground} {
    lappend options -display_option [list Nets/$kind false]
  }
  lappend options -display_option {Instances/Physical/* false}
} else {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
  }
  lappend options -display_option {Nets/Signal false}
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.27}]
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
