# Partition power grid, M1 to M6, with the supply pins on M6

source [file join [file dirname [info script]] supply.tcl]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
lassign $::supply::m5_straps m5_width m5_spacing m5_pitch m5_offset
lassign $::supply::m6_straps m6_width m6_spacing m6_pitch m6_offset
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grids
# The kit macros have their rails on M4 only. Denser M5 straps over each macro pick them up
# and join the core's M6 straps, so every rail of a macro has its own vias.
lassign $::supply::macro_m5_straps macro_width macro_spacing macro_pitch macro_offset
set halo $::supply::macro_halo
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_width -spacing $macro_spacing -pitch $macro_pitch -offset $macro_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
