# Spare-cell clusters after global placement: a regular grid over every standard-cell region, and
# control clusters over the placed control logic of the levels that have it
#
# Each grid cluster is the same ten gates and a tie cell. A control cluster adds more two-input gates,
# AOIs and AND-ORs, since register decode changes take several of each. Every spare input is tied low,
# the outputs stay open, and the gates and ties are dont_touch so that repair leaves them alone. The
# flop is left free, because the clock tree builder stops on a dont_touch flop. Its clock pin is on
# the tie net, so it loads no tree. The clusters go where global placement left room or not, and
# detailed placement legalizes them with the rest.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clusters as rows of {kind master} in placement order. A kind that repeats in a cluster takes a
# letter (inv_a, nand2_b), and the first NAND2, NOR2, AOI21 and AO22 keep the grid's names.
set spare_rows {
  {{xor2 XOR2xp5} {tielo TIELOx1} {flop SDFHx1}}
  {{inv_a INVx1} {nand2 NAND2xp5} {nor2 NOR2xp33} {aoi21 AOI21xp5} {ao22 AO22x1} {buf BUFx2} {inv_b INVx1}}
}
set control_rows {
  {{xor2 XOR2xp5} {tielo TIELOx1} {flop SDFHx1}}
  {{inv_a INVx1} {nand2 NAND2xp5} {nor2 NOR2xp33} {aoi21 AOI21xp5} {ao22 AO22x1} {buf BUFx2}}
  {{inv_b INVx1} {nand2_b NAND2xp5} {nor2_b NOR2xp33} {nand2_c NAND2xp5} {nor2_c NOR2xp33}
   {aoi21_b AOI21xp5} {ao22_b AO22x1}}
}
# The hooks run inside a procedure, so the procedures below read the flavour from the namespace
namespace eval ::spares {
  variable vt R
}

# No point of a region lies farther than this from a cluster's centre (Telesto-WAU specification,
# Spare cells)
set max_reach [expr {round(12.0 * $dbu)}]

# Standard-cell regions: the rows merged into rectangles, dropping slivers under two um
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $row]
}
set spans [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $spans]]]
set regions {}
foreach span $spans {
  lassign $span x0 x1 y0 y1 row
  set last [lindex $regions end]
  if {[llength $last] && [lindex $last 0] == $x0 && [lindex $last 2] == $x1 && [lindex $last 3] == $y0} {
    lset regions end 3 $y1
    lset regions end 4 [concat [lindex $last 4] [list $row]]
  } else {
    lappend regions [list $x0 $y0 $x1 $y1 [list $row]]
  }
}
set min_size [expr {2 * $dbu}]

# Station fences, whose members must stay inside
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set groups [$region getGroups]
    if {[llength $groups]} {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
}

proc ::spares::master_of {name} {
  variable vt
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 960 "No master ${name}_ASAP7_75t_$vt for the spare cells"
  }
  return $master
}

# The row that holds y and those above it, or below it where the region ends, count in all
proc ::spares::rows_at {rows y count} {
  set index [expr {[llength $rows] - 1}]
  for {set i 0} {$i < [llength $rows]} {incr i} {
    set box [[lindex $rows $i] getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      set index $i
      break
    }
  }
  set above [lrange $rows $index [expr {$index + $count - 1}]]
  set below [lreverse [lrange $rows [expr {$index - ($count - [llength $above])}] [expr {$index - 1}]]]
  return [concat $above $below]
}

# Places one row of a cluster centred on x and returns its instances by kind
proc ::spares::place_row {row items center cluster} {
  set block [ord::get_db_block]
  set placed {}
  set site_width [[$row getSite] getWidth]
  set box [$row getBBox]
  set width 0
  foreach item $items {
    incr width [[::spares::master_of [lindex $item 1]] getWidth]
  }
  set x [expr {$center - $width / 2}]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
  foreach item $items {
    lassign $item kind name
    set master [::spares::master_of $name]
    set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    dict set placed $kind $inst
    incr x [$master getWidth]
  }
  return $placed
}

# Places a cluster centred on (x, y) in the rows of one region, ties its inputs, and puts it in the
# fence that holds its centre. Returns the number of spares, ties aside.
proc ::spares::add_cluster {cluster cluster_rows region_rows fences x y} {
  set block [ord::get_db_block]
  set rows [::spares::rows_at $region_rows $y [llength $cluster_rows]]
  set spare_instances {}
  foreach items $cluster_rows row $rows {
    if {$row eq ""} {
      utl::error FLW 964 "Spare cluster $cluster needs [llength $cluster_rows] rows, its region has [llength $region_rows]"
    }
    set spare_instances [dict merge $spare_instances [::spares::place_row $row $items $x $cluster]]
  }

  # Inputs on the tie, outputs open
  set tie [dict get $spare_instances tielo]
  set net [odb::dbNet_create $block spare_${cluster}_tie]
  [$tie findITerm L] connect $net
  set count 0
  dict for {kind inst} $spare_instances {
    if {$kind eq "tielo"} {
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    incr count
  }
  $net setDoNotTouch 1

  foreach fence $fences {
    lassign $fence fx0 fy0 fx1 fy1 group
    if {$x >= $fx0 && $x < $fx1 && $y >= $fy0 && $y < $fy1} {
      dict for {kind inst} $spare_instances {
        $group addInst $inst
      }
    }
  }
  return $count
}

# Grid of each region: the fewest equal cells whose half diagonal stays within the reach,
# with a cluster at each cell's centre
set cluster_count 0
set spare_count 0
foreach region $regions {
  lassign $region x0 y0 x1 y1 rows
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {$width < $min_size || $height < $min_size} {
    continue
  }
  set best {}
  for {set nx 1} {$nx <= int(ceil($width / double($max_reach))) + 1} {incr nx} {
    for {set ny 1} {$ny <= int(ceil($height / double($max_reach))) + 1} {incr ny} {
      set reach [expr {hypot($width / (2.0 * $nx), $height / (2.0 * $ny))}]
      if {$reach > $max_reach} {
        continue
      }
      set aspect [expr {abs(log(($width / double($nx)) / ($height / double($ny))))}]
      if {$best eq "" || $nx * $ny < [lindex $best 0] ||
          ($nx * $ny == [lindex $best 0] && $aspect < [lindex $best 3])} {
        set best [list [expr {$nx * $ny}] $nx $ny $aspect]
      }
    }
  }
  lassign $best count nx ny
  utl::info FLW 961 [format "Spare grid %.2f %.2f %.2f %.2f um: %d x %d, pitch %.2f x %.2f um" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y1 / double($dbu)}] $nx $ny [expr {$width / double($nx) / $dbu}] \
    [expr {$height / double($ny) / $dbu}]]

  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      set gx [expr {$x0 + round(($i + 0.5) * $width / double($nx))}]
      set gy [expr {$y0 + round(($j + 0.5) * $height / double($ny))}]
      incr spare_count [::spares::add_cluster c$cluster_count $spare_rows $rows $fences $gx $gy]
      incr cluster_count
    }
  }
}
if {$cluster_count == 0} {
  utl::error FLW 962 "[$block getName] has no standard-cell region for spare cells"
}
utl::info FLW 963 "Spare cells: $cluster_count clusters, $spare_count spares and $cluster_count ties."

# Control logic: the placed instances of these module paths, and of the ingest only registers of
# buses up to 16 bits, which leaves out its row and leaf data (0 takes every instance of a path).
# A level without them gets no control clusters.
set control_paths {u_apb 0 u_reset 0 u_ingest 16}
set control_tile [expr {round(7.0 * $dbu)}]
set control_min_cells 3

set members {}
set bus_sizes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_[a-z]+)[./]} $name -> path] || ![dict exists $control_paths $path]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(TIE|TAP|FILL|DECAP)} [$master getName]]} {
    continue
  }
  set bus [regsub -all {\\?\[[0-9]+\\?\]} $name {}]
  dict incr bus_sizes $bus
  set box [$inst getBBox]
  lappend members [list $path $bus [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One control cluster for each 7 um tile that holds a few control cells, at their mean, moved into
# the nearest standard-cell region if it falls outside every one
set tiles {}
foreach member $members {
  lassign $member path bus x y
  set widest [dict get $control_paths $path]
  if {$widest > 0 && [dict get $bus_sizes $bus] > $widest} {
    continue
  }
  dict lappend tiles [list [expr {$x / $control_tile}] [expr {$y / $control_tile}]] [list $x $y]
}
set control_count 0
set control_spares 0
foreach key [lsort -dictionary [dict keys $tiles]] {
  set points [dict get $tiles $key]
  if {[llength $points] < $control_min_cells} {
    continue
  }
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  set cx [expr {$sx / [llength $points]}]
  set cy [expr {$sy / [llength $points]}]

  set best {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1 rows
    if {$x1 - $x0 < $min_size || $y1 - $y0 < $min_size} {
      continue
    }
    set px [expr {min(max($cx, $x0), $x1 - 1)}]
    set py [expr {min(max($cy, $y0), $y1 - 1)}]
    set gap [expr {hypot($px - $cx, $py - $cy)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $px $py $rows]
    }
  }
  lassign $best gap px py rows
  set cluster c[expr {$cluster_count + $control_count}]
  incr control_spares [::spares::add_cluster $cluster $control_rows $rows $fences $px $py]
  incr control_count
  utl::info FLW 965 [format "Control spares %s at %.2f %.2f um for %d control cells" $cluster \
    [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] [llength $points]]
}
if {[llength $members] && $control_count == 0} {
  utl::error FLW 966 "[$block getName] has control logic but no tile of it holds $control_min_cells cells"
}
if {$control_count} {
  utl::info FLW 967 "Control spares: $control_count clusters, $control_spares spares and $control_count ties."
}
