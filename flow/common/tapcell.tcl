# Tap and end cells; row pieces too short for a tap are dropped

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set core_uy [ord::dbu_to_microns [[$block getCoreArea] yMax]]

# Rows are cut around the macros by the halo. Where a macro leaves a pocket under the north
# edge lower than short_row_limit, the vertical halo is widened to fill it, so that pocket
# gets no rows and no cells.
set halo_x $::geometry::sram_halo
set halo_y $::geometry::sram_halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pocket [expr {$core_uy - [ord::dbu_to_microns [[$inst getBBox] yMax]]}]
  if {$pocket > 0 && $pocket < $::geometry::short_row_limit} {
    set halo_y [expr {max($halo_y, $pocket)}]
  }
}

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y \
  -row_min_width $::geometry::short_row_limit
