# Abstract of the unit top for the chip: signal pins on the west edge, supply pins at the feed
# points, and the chip network's M7 tracks left open

source $::env(GEOMETRY_TCL)

set design $::env(HANDOFF_LEVEL)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc rect {box} {
  lassign $box x0 y0 x1 y1
  return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# The writer's abstract
# It gives the signal pins as the layout has them. Its supply pins are whole M9 straps and its
# obstructions cover every layer in use, M8 and M9 included, so both are written anew below.
set raw $::env(HANDOFF_WORK)/${design}_raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set input [open $raw]
set lines [split [string trimright [read $input]] \n]
close $input

set header {}
set signal_pins {}
set signal_count 0
set obstruction_layers {}
set section header
set pin_lines {}
foreach line $lines {
  if {$section eq "header" && [regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
    set section pin
  }
  switch $section {
    header {
      lappend header $line
    }
    pin {
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
        set pin_lines [list $line]
        set use SIGNAL
        set pin_x {}
      } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set section obstruction
      } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin_name} {
        lappend pin_lines $line
        if {$use ni {POWER GROUND}} {
          if {[llength $pin_x] == 0 || [tcl::mathfunc::min {*}$pin_x] != 0} {
            utl::error FLW 7211 "Pin $pin_name of $design is not on the west edge."
          }
          lappend signal_pins {*}$pin_lines
          incr signal_count
        }
        set pin_name ""
      } elseif {[regexp {^\s*END\s+\S+\s*$} $line] && $pin_name eq ""} {
        break
      } else {
        regexp {^\s*USE\s+(\S+)\s*;} $line -> use
        if {[regexp {^\s*RECT\s+(\S+)} $line -> x0]} {
          lappend pin_x $x0
        }
        lappend pin_lines $line
      }
    }
    obstruction {
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend obstruction_layers $layer
      } elseif {[regexp {^\s*END\s*$} $line]} {
        set section done
      }
    }
  }
}
if {$section ne "done" || [llength $signal_pins] == 0} {
  utl::error FLW 7212 "Abstract of $design not understood: no signal pins or no obstructions in $raw."
}

# Mesh straps on M7 to M9
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M7 M8 M9}} {
        dict lappend straps $net_name,$layer [list [expr {max([$box xMin], 0)}] [expr {max([$box yMin], 0)}] \
          [expr {min([$box xMax], $width)}] [expr {min([$box yMax], $height)}]]
      }
    }
  }
}

# Supply pins at the feed points
# Each feed point becomes a square of its M9 strap, as wide as the strap and centred on the point,
# where the chip's bump lands. The rest of the strap is an obstruction.
set pin_boxes {}
set cuts {}
set points 0
set sources [open $::env(HANDOFF_SOURCES)]
foreach line [split [read $sources] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line net_name layer x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set found {}
  foreach box [expr {[dict exists $straps $net_name,$layer] ? [dict get $straps $net_name,$layer] : {}}] {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
      set found $box
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 7213 "Feed point $net_name $layer ([um $x] [um $y]) lies on no $net_name strap of $design."
  }
  lassign $found x0 y0 x1 y1
  set half [expr {($x1 - $x0) / 2}]
  set pin [list $x0 [expr {max($y - $half, $y0)}] $x1 [expr {min($y + $half, $y1)}]]
  dict lappend pin_boxes $net_name $layer $pin
  dict lappend cuts $layer,$found [lindex $pin 1] [lindex $pin 3]
  incr points
}
close $sources
foreach net_name {VDD VSS} {
  if {![dict exists $pin_boxes $net_name]} {
    utl::error FLW 7214 "No feed point of $net_name in $::env(HANDOFF_SOURCES)."
  }
}

# Network tracks on M7
# Every third M7 track is the chip's. The obstruction between two of them keeps the layer's
# spacing from a minimum wire on each, and so covers the unit's two tracks between them, which
# hold its M7 straps and wires.
set m7 [$tech findLayer M7]
set pitch [expr {round($::geometry::m7_track_pitch * $dbu)}]
set offset [expr {round($::geometry::m7_track_offset * $dbu)}]
set grid [$block findTrackGrid $m7]
set track_x [$grid getGridX]
if {[lindex $track_x 0] != $offset || [lindex $track_x 1] - [lindex $track_x 0] != $pitch} {
  utl::error FLW 7215 "M7 tracks of $design start at [um [lindex $track_x 0]] um every\
    [um [expr {[lindex $track_x 1] - [lindex $track_x 0]}]] um, the floorplan numbers say\
    $::geometry::m7_track_offset and $::geometry::m7_track_pitch."
}
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set open_tracks {}
set m7_boxes {}
set start 0
for {set index 0} {$offset + $index * $pitch < $width} {incr index} {
  if {$index % $::geometry::network_track_period != $::geometry::network_track_first} {
    continue
  }
  set x [expr {$offset + $index * $pitch}]
  lappend open_tracks $x
  if {$x - $clearance > $start} {
    lappend m7_boxes [list $start 0 [expr {$x - $clearance}] $height]
  }
  set start [expr {$x + $clearance}]
}
if {$start < $width} {
  lappend m7_boxes [list $start 0 $width $height]
}

# No M7 strap of the unit may reach into the space kept for a network wire
foreach net_name {VDD VSS} {
  foreach box [dict get $straps $net_name,M7] {
    lassign $box x0 y0 x1 y1
    set index [expr {round((($x0 + $x1) / 2.0 - $offset) / $pitch)}]
    foreach neighbour [list [expr {$index - 1}] $index [expr {$index + 1}]] {
      if {$neighbour % $::geometry::network_track_period != $::geometry::network_track_first} {
        continue
      }
      set x [expr {$offset + $neighbour * $pitch}]
      if {$x1 > $x - $clearance && $x0 < $x + $clearance} {
        utl::error FLW 7216 "$net_name M7 strap at [um $x0] um reaches into network track [um $x]."
      }
    }
  }
}

# Obstructions on M9 around the pins
set m9_boxes {}
foreach net_name {VDD VSS} {
  foreach box [dict get $straps $net_name,M9] {
    lassign $box x0 y0 x1 y1
    set spans {}
    if {[dict exists $cuts M9,$box]} {
      set spans [lsort -integer -index 0 [lmap {low high} [dict get $cuts M9,$box] { list $low $high }]]
    }
    set bottom $y0
    foreach span $spans {
      lassign $span low high
      if {$low > $bottom} {
        lappend m9_boxes [list $x0 $bottom $x1 $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} {
      lappend m9_boxes [list $x0 $bottom $x1 $y1]
    }
  }
}
set m8_boxes [concat [dict get $straps VDD,M8] [dict get $straps VSS,M8]]

# Abstract
set output [open $::env(HANDOFF_OUT) w]
puts $output "# $design abstract for the chip, generated by flow/common/handoff_lef.tcl from the routed layout"
foreach line $header {
  if {![string match "#*" $line]} {
    puts $output $line
  }
}
puts $output [join $signal_pins \n]
foreach net_name {VDD VSS} {
  puts $output "  PIN $net_name"
  puts $output "    DIRECTION INOUT ;"
  puts $output "    USE [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] ;"
  puts $output "    PORT"
  set by_layer {}
  foreach {layer box} [dict get $pin_boxes $net_name] {
    dict lappend by_layer $layer $box
  }
  dict for {layer boxes} $by_layer {
    puts $output "      LAYER $layer ;"
    foreach box $boxes {
      puts $output "        [rect $box]"
    }
  }
  puts $output "    END"
  puts $output "  END $net_name"
}
puts $output "  OBS"
foreach layer {M7 M8 M9} {
  if {$layer ni $obstruction_layers} {
    lappend obstruction_layers $layer
  }
}
foreach layer $obstruction_layers {
  puts $output "    LAYER $layer ;"
  switch $layer {
    M7 { set boxes $m7_boxes }
    M8 { set boxes $m8_boxes }
    M9 { set boxes $m9_boxes }
    default { set boxes [list [list 0 0 $width $height]] }
  }
  foreach box $boxes {
    puts $output "     [rect $box]"
  }
}
puts $output "  END"
puts $output "END $design"
puts $output "END LIBRARY"
close $output

utl::info FLW 7217 "Abstract of $design: $signal_count signal pins on the west edge, $points supply pins,\
  [llength $open_tracks] network tracks left open on M7."
