# Threshold voltage by slack on the routed database
#
# SLVT cells whose paths keep more than the setup margin move to the same cell in LVT, those with
# the most slack first, until the level's SLVT share is at its cap. The three flavours share one
# layout, so no cell moves and no wire changes. Clock cells stay as they are, and a swap that takes
# its path under the margin is taken back. Slower cells only add to hold slack.

proc vt_counted {master} {
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)} $master] && [regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master]}]
}

proc vt_pin_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_slack {name} {
  return [vt_pin_slack [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
}

# The swap also changes the load on the cell's drivers, so their paths count as well
proc vt_swap_slack {name} {
  set drivers {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    foreach net [get_nets -quiet -of_objects $pin] {
      lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  return [expr {min([vt_slack $name], [vt_pin_slack $drivers])}]
}

set vt_cap $::env(ECO_SLVT_SHARE)
set vt_margin $::env(ECO_SETUP_MARGIN)
set vt_clock {}
foreach inst [frame_clock_instances $block] {
  dict set vt_clock [$inst getName] 1
}

set vt_total 0
set vt_candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![vt_counted $master]} {
    continue
  }
  incr vt_total
  if {![string match *_SL $master] || [dict exists $vt_clock [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set lvt "[string range $master 0 end-2]L"
  if {[get_lib_cells -quiet */$lvt] eq ""} {
    continue
  }
  lappend vt_candidates [list [$inst getName] [vt_slack [$inst getName]] $lvt $master]
}
set vt_slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr vt_slvt
  }
}
set vt_limit [expr {int(floor($vt_cap * $vt_total))}]
set vt_before $vt_slvt

set vt_swapped 0
set vt_kept 0
foreach candidate [lsort -real -decreasing -index 1 $vt_candidates] {
  lassign $candidate name slack lvt master
  if {$vt_slvt <= $vt_limit || $slack < $vt_margin} {
    break
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$lvt] 0]
  if {[vt_swap_slack $name] < $vt_margin} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    incr vt_kept
    continue
  }
  incr vt_swapped
  incr vt_slvt -1
}
utl::info FLW 7410 [format "threshold recovery: SLVT %d to %d of %d cells (%.1f%% to %.1f%%, cap %.0f%%),\
  %d swaps to LVT, %d taken back" $vt_before $vt_slvt $vt_total [expr {100.0 * $vt_before / $vt_total}] \
  [expr {100.0 * $vt_slvt / $vt_total}] [expr {100.0 * $vt_cap}] $vt_swapped $vt_kept]
if {$vt_slvt > $vt_limit} {
  utl::warn FLW 7411 "threshold recovery: SLVT stays above its cap, since the cells left have no slack to give"
}
