# Floorplan numbers of the unit and its partitions, in um from the unit's south-west corner
# This file holds plain Tcl only, because the floorplan check also reads it through tclsh.

namespace eval ::geometry {

  # Unit outline
  variable unit_width 460.0
  variable unit_height 184.0

  # Regions of the unit as {x0 y0 x1 y1}
  # The query partition keeps 1 um from the west edge and bank 3 ends 9 um short of the east
  # edge, so that the top's wires reach the partitions' outer pins. The east strip holds the tie
  # cells of bank 3's unused east inputs beside their pins.
  variable region
  array set region {
    u_query  {  1.0 38.0  56.0 184.0}
    corner   {  0.0  0.0  56.0  38.0}
    cq       { 56.0 10.0  65.0 184.0}
    column   { 65.0 10.0 128.0 184.0}
    c0       {128.0 10.0 137.0 184.0}
    u_bank0  {137.0 10.0 208.0 184.0}
    c1       {208.0 10.0 217.0 184.0}
    u_bank1  {217.0 10.0 288.0 184.0}
    c2       {288.0 10.0 300.0 184.0}
    u_bank2  {300.0 10.0 371.0 184.0}
    c3       {371.0 10.0 380.0 184.0}
    u_bank3  {380.0 10.0 451.0 184.0}
    east     {451.0 10.0 460.0 184.0}
    south    { 56.0  0.0 460.0  10.0}
    s0_strip {122.0 10.0 128.0 184.0}
  }

  # Where the top's own cells go
  variable top_cell_regions {corner column c2 south east}
  variable wire_channels {cq c0 c1 c3}
  variable channel_max_width 12.0

  # Stations fenced into their areas. A fence also keeps every other cell out, so it suits only
  # units whose cells keep their unit's name after synthesis, which the stations' flops do.
  # Station s0 takes only a strip of the column along c0, because a fence over the whole column
  # pushed the gather into the south channel under the banks.
  variable station_region
  array set station_region {
    u_s0 s0_strip
    u_s2 c2
  }

  # Partitions at the top
  variable partition_orient R0
  variable partition_halo 1.0

  # Bank partition
  variable bank_width 71.0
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
    u_sram_hi0 {54.28  0.0 R0}
    u_sram_hi1 {54.28 84.0 R0}
  }

  # Rows this short beside a macro get no taps, so they are blocked
  variable short_row_limit 14.0

  # Query partition
  variable query_width 55.0
  variable query_height 146.0
  variable query_utilization 0.54
  variable regfile_master fakeregfile_128x64

  # Routing layers
  variable partition_top_layer M6
  variable unit_top_layer M7
  variable supply_pin_layer M6

  # Chip network tracks on M7: every third track of the M7 grid, starting with the first
  variable m7_track_offset 0.016
  variable m7_track_pitch 0.064
  variable network_track_period 3
  variable network_track_first 0

  # Unit power mesh. M7 straps are one track wide because wider ones would cover network tracks.
  variable m7_strap_width 0.032
  variable m7_strap_pitch 4.8
  variable m8_strap_width 1.6
  variable m8_strap_spacing 1.6
  variable m8_strap_pitch 10.0
  variable m9_strap_width 1.6
  variable m9_strap_spacing 1.6
  variable m9_strap_pitch 10.0
  variable v6_cut_pitch 0.078
  variable v8_cut_pitch 0.114

  # Unit ports, all on the west edge, in bands of {y0 y1}
  variable pin_layers {M4 M6}
  variable pin_band
  array set pin_band {
    clocks  { 2.0  6.0}
    scan    { 6.0 17.0}
    apb     {17.0 27.0}
    s_row   {27.0 37.0}
  }
  variable pin_group
  array set pin_group {
    clocks  {clk rst_n pclk presetn}
    scan    {scan_en test_mode scan_in* scan_out*}
    apb     {apb_*}
    s_row   {s_row_*}
    query   {s_frame_* m_result_*}
  }
}
