# Supply pins on the partition's pin layer only

source [file join [file dirname [info script]] geometry.tcl]

# The macro grids' straps reach the die edge where a macro stands flush with it, and the grid
# makes pins of them too. The top joins a partition on its M6 pins alone, so the others go.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set kept 0
  set removed 0
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $::geometry::supply_pin_layer} {
        incr kept
      } else {
        odb::dbBox_destroy $box
        incr removed
      }
    }
  }
  if {$kept == 0} {
    utl::error FLW 940 "$net_name has no pin on $::geometry::supply_pin_layer"
  }
  utl::info FLW 941 "$net_name: $kept pin shapes on $::geometry::supply_pin_layer, $removed on other layers removed"
}
