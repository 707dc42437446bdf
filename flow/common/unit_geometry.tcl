# Floorplan numbers of the unit top, in um from the unit's south-west corner, on top of the partitions'
# This file holds plain Tcl only, because the floorplan check also reads it through tclsh.

source [file join [file dirname [info script]] geometry.tcl]

namespace eval ::geometry {

  # Unit outline
  variable unit_width 460.0
  variable unit_height 184.0

  # Regions of the unit as {x0 y0 x1 y1}
  # The west strip beside the query partition holds the port buffers of the query's stream ports,
  # and bank 3 ends 9 um short of the east edge for the tie cells of its unused east inputs. Both
  # strips have rows, so the top's wires reach the partitions' outer pins through cells of its own.
  variable region
  array set region {
    west     {  0.0 38.0   6.0 184.0}
    u_query  {  6.0 38.0  64.0 184.0}
    corner   {  0.0  0.0  64.0  38.0}
    cq       { 64.0 10.0  73.0 184.0}
    column   { 73.0 10.0 118.0 184.0}
    c0       {118.0 10.0 127.0 184.0}
    u_bank0  {127.0 10.0 200.5 184.0}
    c1       {200.5 10.0 209.5 184.0}
    u_bank1  {209.5 10.0 283.0 184.0}
    c2       {283.0 10.0 295.0 184.0}
    u_bank2  {295.0 10.0 368.5 184.0}
    c3       {368.5 10.0 377.5 184.0}
    u_bank3  {377.5 10.0 451.0 184.0}
    east     {451.0 10.0 460.0 184.0}
    south    { 64.0  0.0 460.0  10.0}
    s0_strip {112.0 10.0 118.0 184.0}
  }

  # Where the top's own cells go
  variable top_cell_regions {west corner column c2 south east}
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

  # Top routing layer of the unit
  variable unit_top_layer M7

  # Unit power mesh. M7 straps are one track wide because wider ones would cover network tracks.
  variable m7_strap_width 0.032
  variable m7_strap_pitch 4.8
  variable m8_strap_width 1.8
  variable m8_strap_spacing 1.0
  variable m8_strap_pitch 5.6
  variable m9_strap_width 1.8
  variable m9_strap_spacing 1.0
  variable m9_strap_pitch 5.6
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
