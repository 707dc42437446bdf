# Tie cells of bank 3's east inputs, placed in the east strip beside their pins

source $::env(GEOMETRY_TCL)

set block [ord::get_db_block]
set bank [$block findInst u_bank3]
set bank_east [[$bank getBBox] xMax]
lassign $::geometry::region(east) east_x0 east_y0 east_x1 east_y1
set dbu [$block getDbUnitsPerMicron]

# Rows of the strip with their occupied spans
set strip_rows {}
set occupied [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $bank_east && [$box xMax] <= round($east_x1 * $dbu)} {
    lappend strip_rows $row
    dict set occupied [$row getName] {}
  }
}
if {[llength $strip_rows] == 0} {
  utl::error FLW 7171 "The east strip has no rows for the tie cells."
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $strip_rows {
    set row_box [$row getBBox]
    if {[$box yMin] == [$row_box yMin] && [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
      dict lappend occupied [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}

# Returns the first free x in the row for a cell of the given width, or "" if it is full
proc free_site {row width} {
  upvar occupied occupied
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set spans [lsort -integer -index 0 [dict get $occupied [$row getName]]]
  set x [$row_box xMin]
  foreach span $spans {
    lassign $span left right
    if {$x + $width <= $left} {
      break
    }
    if {$right > $x} {
      set x [expr {[$row_box xMin] + (($right - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
    }
  }
  if {$x + $width > [$row_box xMax]} {
    return ""
  }
  return $x
}

# Ties by the height of their pin
# Each tie goes into the free row nearest its pin, as far west as the row allows, and is fixed
# there, so that neither placement nor repair pulls it back to the other ties in the south channel.
set ties {}
foreach iterm [$bank getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$iterm isOutputSignal]} {
    continue
  }
  set pin_box [$iterm getBBox]
  if {[$pin_box xMax] != $bank_east} {
    continue
  }
  set drivers {}
  foreach other [$net getITerms] {
    if {$other ne $iterm && [$other isOutputSignal]} {
      lappend drivers [$other getInst]
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getITerms]] != 2 ||
      ![string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
    utl::error FLW 7172 "[$iterm getName] on the east edge of u_bank3 is not driven by a tie cell of its own."
  }
  lappend ties [list [lindex $drivers 0] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
}

set placed 0
foreach entry [lsort -integer -index 1 $ties] {
  lassign $entry tie pin_y
  set width [[$tie getMaster] getWidth]
  set candidates {}
  foreach row $strip_rows {
    set row_box [$row getBBox]
    lappend candidates [list $row [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]]
  }
  set spot ""
  foreach candidate [lsort -integer -index 1 $candidates] {
    set row [lindex $candidate 0]
    set x [free_site $row $width]
    if {$x ne ""} {
      set spot [list $row $x]
      break
    }
  }
  if {$spot eq ""} {
    utl::error FLW 7173 "No room left in the east strip for [$tie getName]."
  }
  lassign $spot row x
  set y [[$row getBBox] yMin]
  $tie setOrient [$row getOrient]
  $tie setLocation $x $y
  $tie setPlacementStatus FIRM
  dict lappend occupied [$row getName] [list $x [expr {$x + $width}]]
  incr placed
}
utl::info FLW 7174 "$placed tie cells of u_bank3's east inputs fixed in the east strip."
