# Floorplan numbers of the partitions, in um
# This file holds plain Tcl only, because the floorplan check also reads it through tclsh. The unit's
# own numbers are in unit_geometry.tcl, so that a change there leaves the partitions' builds alone.

namespace eval ::geometry {

  # Bank partition
  variable bank_width 73.5
  variable bank_height 174.0
  variable bank_utilization 0.52

  # Bank SRAM columns, origins inside the bank. Pins face the middle, so the west column is mirrored.
  variable sram_master fakeram_256x128
  variable sram_width 16.72
  variable sram_height 84.0
  variable sram_halo 2.0
  variable sram_place
  array set sram_place {
    u_sram_lo0 { 0.0   0.0 MY}
    u_sram_lo1 { 0.0  84.0 MY}
    u_sram_hi0 {56.78  0.0 R0}
    u_sram_hi1 {56.78 84.0 R0}
  }

  # Rows this short beside a macro get no taps, so they are blocked
  variable short_row_limit 14.0

  # Query partition
  variable query_width 58.0
  variable query_height 146.0
  variable query_utilization 0.54
  variable regfile_master fakeregfile_128x64

  # Routing layers
  variable partition_top_layer M6
  variable supply_pin_layer M6

  # Chip network tracks on M7: every third track of the M7 grid, starting with the first
  variable m7_track_offset 0.016
  variable m7_track_pitch 0.064
  variable network_track_period 3
  variable network_track_first 0
}
