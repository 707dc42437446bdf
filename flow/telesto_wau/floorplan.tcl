# Rows, scan swap and station fences of the top

source $::env(GEOMETRY_TCL)

set block [ord::get_db_block]

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Rows only where the top's own cells go
# The plain channels carry only wires, so they get no rows and therefore no cells or taps.
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_orient {}
foreach row $rows {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
foreach row $rows {
  odb::dbRow_destroy $row
}

foreach name $::geometry::top_cell_regions {
  lassign $::geometry::region($name) x0 y0 x1 y1
  set left [expr {int(ceil([to_dbu $x0] / double($site_width))) * $site_width}]
  set site_count [expr {([to_dbu $x1] - $left) / $site_width}]
  set index 0
  dict for {y orient} $row_orient {
    if {$y >= [to_dbu $y0] && $y + $row_height <= [to_dbu $y1]} {
      odb::dbRow_create $block ${name}_row_$index $site $left $y $orient HORIZONTAL \
        $site_count $site_width
      incr index
    }
  }
}

# Scan swap
# The swap makes new instances, so it runs ahead of the fences, which hold instances.
source [file join [file dirname [info script]] scan_swap.tcl]

# The timer drops exceptions on instances that the swap replaced (the APB crossings), so the
# constraints are read again onto the new flops before the flow writes them out.
read_sdc $::env(CONSTRAINTS_SDC)

# Station fences
# The inverters behind a station's flops carry no station name after synthesis, so each one joins
# the fence of the flop that drives it.
foreach {station area} [array get ::geometry::station_region] {
  lassign $::geometry::region($area) x0 y0 x1 y1
  foreach partition {u_query u_bank0 u_bank1 u_bank2 u_bank3} {
    lassign $::geometry::region($partition) left bottom right top
    if {$right == $x0} {
      set x0 [expr {$x0 + $::geometry::partition_halo}]
    }
    if {$left == $x1} {
      set x1 [expr {$x1 - $::geometry::partition_halo}]
    }
    if {$bottom == $y1} {
      set y1 [expr {$y1 - $::geometry::partition_halo}]
    }
  }
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp "^${station}\[./\]" [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 7103 "No cells of station $station found."
  }
  set followers {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        set follower [$sink getInst]
        if {[$sink isInputSignal] && [regexp {^(INV|BUF)} [[$follower getMaster] getName]] &&
            [$follower getGroup] eq "NULL"} {
          lappend followers $follower
        }
      }
    }
  }
  set region [odb::dbRegion_create $block ${station}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  set group [odb::dbGroup_create $region ${station}_group]
  foreach inst [lsort -unique [concat $members $followers]] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  utl::info FLW 7104 "Station $station: [llength [$group getInsts]] cells fenced into $area."
}
