# Power grid dimensions of the partitions, shared by the grid and the pin scripts

namespace eval ::supply {
  # Core straps, as {width spacing pitch offset}
  variable m5_straps {0.12 0.072 5.4 0.300}
  variable m6_straps {0.288 0.096 5.4 0.513}

  # Straps over the macros, which join the macros' M4 rails
  variable macro_m5_straps {0.12 0.072 2.7 0.300}
  variable macro_halo 1.0

  # Clearance kept between a signal pin and a strap of the same layer
  variable pin_clearance 0.1

  # Windows {low high} of one pitch, measured from the core origin, that a layer's straps occupy
  proc strap_window {straps} {
    lassign $straps width spacing pitch offset
    variable pin_clearance
    return [list [expr {$offset - $pin_clearance}] \
              [expr {$offset + 2 * $width + $spacing + $pin_clearance}]]
  }

  # True when a pin centred at position (from the core origin) clears the straps
  proc clears_straps {position straps} {
    lassign [strap_window $straps] low high
    set pitch [lindex $straps 2]
    set phase [expr {fmod($position, $pitch)}]
    return [expr {$phase < $low || $phase > $high}]
  }
}
