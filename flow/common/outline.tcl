# Prints a partition's die as "0 0 width height" for the flow's DIE_AREA and CORE_AREA
# Usage: tclsh outline.tcl LEVEL

source [file join [file dirname [info script]] geometry.tcl]

switch -- [lindex $argv 0] {
  wau_bank {
    puts "0 0 $::geometry::bank_width $::geometry::bank_height"
  }
  wau_query {
    puts "0 0 $::geometry::query_width $::geometry::query_height"
  }
  default {
    puts stderr "outline.tcl: no partition named '[lindex $argv 0]'"
    exit 1
  }
}
