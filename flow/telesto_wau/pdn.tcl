# Power grid of the unit top

source $::env(GEOMETRY_TCL)

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps in the top's own areas
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh over the whole outline
# The M7 straps take the two free tracks of a network period, one for each supply, and are snapped
# to the track grid, so the strap pitch must be a whole number of periods.
set period [expr {$::geometry::network_track_period * $::geometry::m7_track_pitch}]
if {[expr {fmod($::geometry::m7_strap_pitch + 1e-9, $period)}] > 1e-6} {
  utl::error FLW 7121 "M7 strap pitch $::geometry::m7_strap_pitch um is not a whole number of network periods."
}
set m7_offset [expr {$::geometry::m7_track_offset + $::geometry::m7_track_pitch \
  - $::geometry::m7_strap_width / 2.0}]
add_pdn_stripe -grid core -layer M7 -width $::geometry::m7_strap_width \
  -spacing [expr {$::geometry::m7_track_pitch - $::geometry::m7_strap_width}] \
  -pitch $::geometry::m7_strap_pitch -offset $m7_offset -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $::geometry::m8_strap_width \
  -spacing $::geometry::m8_strap_spacing -pitch $::geometry::m8_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $::geometry::m9_strap_width \
  -spacing $::geometry::m9_strap_spacing -pitch $::geometry::m9_strap_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch "$::geometry::v6_cut_pitch $::geometry::v6_cut_pitch"
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch "$::geometry::v8_cut_pitch $::geometry::v8_cut_pitch"

# Partitions, reached from the M7 straps through their M6 supply pins
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partition_masters] \
  -halo "$::geometry::partition_halo $::geometry::partition_halo $::geometry::partition_halo $::geometry::partition_halo"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch "$::geometry::v6_cut_pitch $::geometry::v6_cut_pitch"
