# Memory clock gates beside their macros
#
# Each kit memory's clock pin is driven by a gate of its own. Global placement pulls the gate
# towards the enable logic; we put it back just outside the macro's halo, level with the clock
# pin, and detailed placement legalizes it there.

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set gap [ord::microns_to_dbu [expr {$::geometry::sram_halo + 0.5}]]
set memory_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set gate NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$gate getMaster] getWidth]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set x [expr {[$macro_box xMin] - $gap - $width}]
    } else {
      set x [expr {[$macro_box xMax] + $gap}]
    }
    set y [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    utl::info FLW 970 [format "memory clock gate %s beside %s/%s at (%.2f, %.2f)" [$gate getName] \
      [$inst getName] [[$iterm getMTerm] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr memory_gates
  }
}
utl::info FLW 971 "$memory_gates memory clock gates placed"
