# Power grid dimensions of the partitions, shared by the grid and the pin scripts

namespace eval ::supply {
  # Core straps, as {width spacing pitch offset}
  # The first M5 pair stands 1.5 um in from the west edge, so that the M6 side pins there can
  # drop to M5 without meeting the straps' vias.
  variable m5_straps {0.12 0.072 5.4 1.500}
  variable m6_straps {0.288 0.096 5.4 0.513}

  # Straps over the macros, which join the macros' M4 rails
  variable macro_m5_straps {0.12 0.072 2.7 1.500}
  variable macro_halo 1.0

  # Clearance kept between a signal pin's centre and the edge of a strap of the same layer
  variable pin_clearance 0.1

  # Windows {low high} of one pitch, measured from the core origin, that a layer's straps occupy.
  # The grid centres the first strap of a pair on the offset.
  proc strap_window {straps} {
    lassign $straps width spacing pitch offset
    variable pin_clearance
    return [list [expr {$offset - $width / 2.0 - $pin_clearance}] \
              [expr {$offset + 1.5 * $width + $spacing + $pin_clearance}]]
  }

  # True when a pin centred at position (from the core origin) clears the straps
  proc clears_straps {position straps} {
    lassign [strap_window $straps] low high
    set pitch [lindex $straps 2]
    set phase [expr {fmod($position, $pitch)}]
    return [expr {$phase < $low || $phase > $high}]
  }
}
