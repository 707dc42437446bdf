# Spare-cell clusters on a regular grid over every standard-cell region, after global placement
#
# Each cluster is the same ten gates and a tie cell. Every spare input is tied low, the outputs stay
# open, and the gates and ties are dont_touch so that repair leaves them alone. The flop is left
# free, because the clock tree builder stops on a dont_touch flop. Its clock pin is on the tie net,
# so it loads no tree. The clusters go where global placement left room or not, and detailed
# placement legalizes them with the rest.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster: two rows of about 2 um, as {kind master} in placement order
set spare_rows {
  {{xor2 XOR2xp5} {tielo TIELOx1} {flop SDFHx1}}
  {{inv_a INVx1} {nand2 NAND2xp5} {nor2 NOR2xp33} {aoi21 AOI21xp5} {ao22 AO22x1} {buf BUFx2} {inv_b INVx1}}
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

proc ::spares::row_at {rows y} {
  foreach row $rows {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return [lindex $rows end]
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
      set cluster c$cluster_count
      incr cluster_count

      # Two neighbouring rows, the second above the first unless the region ends there
      set first [::spares::row_at $rows $gy]
      set index [lsearch -exact $rows $first]
      set second [lindex $rows [expr {$index + 1 < [llength $rows] ? $index + 1 : $index - 1}]]
      set spare_instances [dict merge \
        [::spares::place_row $first [lindex $spare_rows 0] $gx $cluster] \
        [::spares::place_row $second [lindex $spare_rows 1] $gx $cluster]]

      # Inputs on the tie, outputs open
      set tie [dict get $spare_instances tielo]
      set net [odb::dbNet_create $block spare_${cluster}_tie]
      [$tie findITerm L] connect $net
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
        incr spare_count
      }
      $net setDoNotTouch 1

      foreach fence $fences {
        lassign $fence fx0 fy0 fx1 fy1 group
        if {$gx >= $fx0 && $gx < $fx1 && $gy >= $fy0 && $gy < $fy1} {
          dict for {kind inst} $spare_instances {
            $group addInst $inst
          }
        }
      }
    }
  }
}
if {$cluster_count == 0} {
  utl::error FLW 962 "[$block getName] has no standard-cell region for spare cells"
}
utl::info FLW 963 "Spare cells: $cluster_count clusters, $spare_count spares and $cluster_count ties."
