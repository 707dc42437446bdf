# Partitions at their regions of the unit floorplan

source $::env(GEOMETRY_TCL)

# Origins are rounded to 0.048 um in x and 0.192 um in y, so that the partitions' M4, M5 and M6
# pins fall on the unit's own tracks and the lanes between neighbouring banks run straight. A
# partition that would then stick out of the core, whose edges lie on the row grid, moves one step in.
proc snap {value step size core_max} {
  set snapped [expr {round($value / $step) * $step}]
  while {$snapped + $size > $core_max + 1e-6} {
    set snapped [expr {$snapped - $step}]
  }
  return $snapped
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}

foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_query} {
  if {[lsearch -exact $partitions $name] < 0} {
    utl::error FLW 7102 "Partition $name is missing from the netlist."
  }
}

foreach name [lsort $partitions] {
  if {![info exists ::geometry::region($name)]} {
    utl::error FLW 7101 "Partition $name has no region in the floorplan numbers."
  }
  lassign $::geometry::region($name) x0 y0 x1 y1
  set x [snap $x0 0.048 [expr {$x1 - $x0}] [expr {[$core xMax] / double($dbu)}]]
  set y [snap $y0 0.192 [expr {$y1 - $y0}] [expr {[$core yMax] / double($dbu)}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $::geometry::partition_orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
