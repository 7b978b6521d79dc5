# Power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 straps at a wide pitch, and the M8 and M9 mesh
# The mesh carries the current, so the M5 straps only need to reach the rails.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$mesh_pitch / 4}] -offset 1.2

# Centre the mesh on the core
# From a fixed offset the last VDD strap on M8 can fall past the core's top edge,
# which left the top rows 10 um from VDD on M8. Each strap pair is 3 um from centre to centre.
set mesh_step [expr {$mesh_pitch / 2}]
foreach {layer length} [list M8 $core_height M9 $core_width] {
  set pairs [expr {floor(($length - 3.0) / $mesh_step) + 1}]
  set offset [expr {($length - 3.0 - ($pairs - 1) * $mesh_step) / 2}]
  puts [format "floorplan: %s mesh of %d strap pairs from %.3f um" $layer [expr {int($pairs)}] $offset]
  add_pdn_stripe -grid core -layer $layer -width 2.0 -spacing 1.0 -pitch $mesh_step -offset $offset -extend_to_boundary
}

# Join the layers with via arrays
# Stacked cuts through M6 and M7 and the cuts under M9 need these pitches to meet via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid: dense M5 straps over each macro to reach its M4 supply pins
# Its halo is half the row cut, so that the core straps still reach the rail next to the macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros \
  -orient {R0 MY} -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4

pdngen
