# Partition pins by query, in lane order on the west and east edges and south for the rest

source [file join [file dirname [info script]] supply.tcl]

set block [ord::get_db_block]
set design [$block getName]
set die [$block getDieArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ly [ord::dbu_to_microns [$die yMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]

# Positions on a layer's tracks that clear the straps of that layer
proc free_tracks {first last offset pitch step origin straps} {
  set positions {}
  set index [expr {int(ceil(($first - $offset) / $pitch))}]
  for {set track $index} {$offset + $track * $pitch <= $last} {incr track $step} {
    set position [expr {$offset + $track * $pitch}]
    if {[::supply::clears_straps [expr {$position - $origin}] $straps]} {
      lappend positions $position
    }
  }
  return $positions
}

# Spreads count pins evenly over the free positions
proc spread {positions count} {
  set available [llength $positions]
  if {$count > $available} {
    utl::error FLW 911 "$count pins need more than the $available free tracks of their edge"
  }
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $positions [expr {int(($i + 0.5) * $available / $count)}]]
  }
  return $chosen
}

proc bits {name count {first 0}} {
  set names {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Pins of a vertical edge at x, or of a horizontal edge at y
proc place_on_edge {names direction edge positions layer} {
  foreach name $names position $positions {
    if {$name eq ""} {
      continue
    }
    if {$direction eq "vertical"} {
      set location [list $edge $position]
    } else {
      set location [list $position $edge]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

# Tracks for the side pins on M6 (every second track) and the south pins on M5 (every fourth)
set edge_margin 1.0
set side_tracks [free_tracks [expr {$die_ly + $edge_margin}] [expr {$die_uy - $edge_margin}] \
  0.016 0.064 2 $core_ly $::supply::m6_straps]

set west {}
set east {}
set south {}

if {$design eq "wau_bank"} {
  # A west pin of lane k+1 and the east pin of lane k carry the same signal, so they share a
  # y and one master serves every position. Lane 0 on the west side is the bank's own.
  # South to north: responses, requests, write bus, aggregates.
  for {set lane 0} {$lane < 4} {incr lane} {
    set previous [expr {$lane - 1}]
    lappend west "rs_valid\[$lane\]"
    lappend east [expr {$lane ? "rs_valid_in\[$previous\]" : ""}]
    foreach bit [bits rs_data 64 [expr {64 * $lane}]] partner [bits rs_data_in 64 [expr {64 * $previous}]] {
      lappend west $bit
      lappend east [expr {$lane ? $partner : ""}]
    }
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    set previous [expr {$lane - 1}]
    lappend west "rq_valid\[$lane\]"
    lappend east [expr {$lane ? "rq_valid_out\[$previous\]" : ""}]
    foreach bit [bits rq_addr 9 [expr {9 * $lane}]] partner [bits rq_addr_out 9 [expr {9 * $previous}]] {
      lappend west $bit
      lappend east [expr {$lane ? $partner : ""}]
    }
    foreach bit [bits rq_mask 4 [expr {4 * $lane}]] partner [bits rq_mask_out 4 [expr {4 * $previous}]] {
      lappend west $bit
      lappend east [expr {$lane ? $partner : ""}]
    }
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend west "wr_valid\[$lane\]"
    lappend east [expr {$lane ? "wr_valid_out\[[expr {$lane - 1}]\]" : ""}]
  }
  lappend west {*}[bits wr_addr 9] {*}[bits wr_data 256]
  lappend east {*}[bits wr_addr_out 9] {*}[bits wr_data_out 256]
  for {set lane 0} {$lane < 4} {incr lane} {
    set previous [expr {$lane - 1}]
    lappend west "ag_valid\[$lane\]"
    lappend east [expr {$lane ? "ag_valid_in\[$previous\]" : ""}]
    foreach bit [bits ag_data 64 [expr {64 * $lane}]] partner [bits ag_data_in 64 [expr {64 * $previous}]] {
      lappend west $bit
      lappend east [expr {$lane ? $partner : ""}]
    }
  }
  set east_positions [spread $side_tracks [llength $west]]
  set west_positions $east_positions
  set south [list clk rst_n {*}[bits cfg_op 2] scan_en {*}[bits scan_in 4] {*}[bits scan_out 4]]
} elseif {$design eq "wau_query"} {
  # Streams on the west edge, request and response lanes then the control group on the east
  lappend west rst_async_n s_frame_tvalid s_frame_tlast s_frame_tready {*}[bits s_frame_tdata 32]
  lappend west m_result_tvalid m_result_tlast m_result_tready {*}[bits m_result_tdata 64]
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend east "rq_valid\[$lane\]" {*}[bits rq_addr 9 [expr {9 * $lane}]] {*}[bits rq_mask 4 [expr {4 * $lane}]]
    lappend east "rs_valid\[$lane\]" {*}[bits rs_data 64 [expr {64 * $lane}]]
  }
  lappend east ctl_build_done {*}[bits ctl_rows 13] {*}[bits ctl_op 2] ctl_overflow
  lappend east ctl_clear_errors ctl_clear_round_trip ctl_phase_end ctl_range_error ctl_tlast_error
  lappend east {*}[bits ctl_round_trip 8]
  set west_positions [spread $side_tracks [llength $west]]
  set east_positions [spread $side_tracks [llength $east]]
  set south [list clk rst_n scan_en {*}[bits scan_in 12] {*}[bits scan_out 12]]
} else {
  utl::error FLW 912 "no pin plan for $design"
}

place_on_edge $west vertical $die_lx $west_positions M6
place_on_edge $east vertical $die_ux $east_positions M6

# South pins sit in the middle of the edge, clear of the macros
set middle [expr {($die_lx + $die_ux) / 2}]
set south_tracks [free_tracks [expr {$middle - 12.0}] [expr {$middle + 12.0}] \
  0.012 0.048 4 $core_lx $::supply::m5_straps]
place_on_edge $south horizontal $die_ly [spread $south_tracks [llength $south]] M5

# Every signal port must have been placed by the lists above
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 913 "ports without a pin place: [lrange $missing 0 9]"
}
