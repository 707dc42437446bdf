# Unit ports, all on the west edge

source $::env(GEOMETRY_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set query [$block findInst u_query]
set query_x [lindex [$query getLocation] 0]
set die [$block getDieArea]

# Frame and result ports
# Each one is placed on the west edge at the height of the query partition's own pin, with the
# same layer and shape, because the port is wired to nothing else. Where the partition reaches
# the edge, the port lies on top of its pin.
set placed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set in_group 0
  foreach pattern $::geometry::pin_group(query) {
    if {[string match $pattern $name]} {
      set in_group 1
    }
  }
  if {!$in_group} {
    continue
  }
  set found 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getInst] ne $query} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box xMin] != $query_x} {
      utl::error FLW 7111 "Query pin [[$iterm getMTerm] getName] is not on the partition's west edge."
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set center [list [expr {([$die xMin] + [$box getDX] / 2.0) / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
    place_pin -pin_name $name -layer $layer -location $center -pin_size $size
    lappend placed $name
    set found 1
  }
  if {!$found} {
    utl::error FLW 7113 "Port $name does not reach the query partition."
  }
}

# Corner ports by group, south to north, at the places of release 1.3
# The pin placer's choice inside a band follows the netlist, and a respin keeps the pins of the
# release before it, so each corner port goes exactly where release 1.3 had it.
source [file join [file dirname [info script]] pin_places.tcl]
if {$::pin_places_dbu != $dbu} {
  utl::error FLW 7116 "The pin table is in $::pin_places_dbu units a um, the database in $dbu."
}
set tech [[ord::get_db] getTech]
foreach entry $::pin_places {
  lassign $entry name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 7117 "The pin table names $name, which the top does not have."
  }
  foreach old_pin [$bterm getBPins] {
    odb::dbBPin_destroy $old_pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}
foreach group {clocks scan apb s_row} {
  lassign $::geometry::pin_band($group) y0 y1
  foreach bterm [$block getBTerms] {
    foreach pattern $::geometry::pin_group($group) {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      set pin [lindex [$bterm getBPins] 0]
      if {$pin eq "" || [$pin getPlacementStatus] in {NONE UNPLACED}} {
        utl::error FLW 7114 "Port [$bterm getName] has no place in the pin table."
      }
      set box [$pin getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$y < $y0 || $y > $y1} {
        utl::error FLW 7115 "Port [$bterm getName] lies at $y um, outside the $group band."
      }
      lappend placed [$bterm getName]
    }
  }
}

# Every signal port belongs to a group
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed} {
    utl::error FLW 7112 "Port [$bterm getName] belongs to no pin group."
  }
}
