# Routing blockages over the chip network's M7 tracks

source $::env(GEOMETRY_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Network tracks
# Every third M7 track belongs to the chip network, so each one gets a routing blockage as wide as
# a minimum wire over the whole outline. This runs after the power grid is built, because the grid
# generator keeps extra space from a blockage and would drop the M7 straps beside it.
set m7 [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $m7]
set track_x [$grid getGridX]
set first_track [expr {[lindex $track_x 0] / double($dbu)}]
if {abs($first_track - $::geometry::m7_track_offset) > 1e-6} {
  utl::error FLW 7105 "First M7 track at $first_track um, expected $::geometry::m7_track_offset um."
}
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set blocked 0
foreach x $track_x index [lsearch -all $track_x *] {
  if {$index % $::geometry::network_track_period == $::geometry::network_track_first} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax]
    incr blocked
  }
}
utl::info FLW 7106 "Blocked $blocked of [llength $track_x] M7 tracks for the chip network."

# No supply strap may sit on a network track
set pitch [expr {$::geometry::m7_track_pitch * $dbu}]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set index [expr {round(($center - [lindex $track_x 0]) / $pitch)}]
      if {$index % $::geometry::network_track_period == $::geometry::network_track_first} {
        utl::error FLW 7107 "[$net getName] strap at x [expr {$center / double($dbu)}] um is on a network track."
      }
    }
  }
}

# M7 strap ends
# The grid trims each M7 strap flush with the far edge of its last M8 strap, so the via array there
# has 4 nm of M7 beyond its last cut where the rule asks 11 (V7.M7.EN.1). The straps are only one
# cut wide, so we lengthen each trimmed end by one M7 pitch.
set extension [expr {round($::geometry::m7_track_pitch * $dbu)}]
set lengthened 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box getDY] < [$box getDX]} {
        continue
      }
      set bottom [$box yMin]
      set top [$box yMax]
      if {$bottom > [$die yMin]} {
        set bottom [expr {max([$die yMin], $bottom - $extension)}]
      }
      if {$top < [$die yMax]} {
        set top [expr {min([$die yMax], $top + $extension)}]
      }
      if {$bottom == [$box yMin] && $top == [$box yMax]} {
        continue
      }
      odb::dbSBox_create $swire $m7 [$box xMin] $bottom [$box xMax] $top STRIPE
      odb::dbSBox_destroy $box
      incr lengthened
    }
  }
}
utl::info FLW 7108 "Lengthened $lengthened trimmed M7 straps by [expr {$extension / double($dbu)}] um at their ends."
