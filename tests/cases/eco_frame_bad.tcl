# The ECO's frame check must see a clock buffer moved by one site and another one resized

source [file join [file dirname [info script]] .. .. flow common frame_record.tcl]
read_db $::env(FRAME_ODB)
set block [ord::get_db_block]
set before [frame_record $block]

set clock_cells {}
foreach inst [frame_clock_instances $block] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend clock_cells $inst
  }
}
if {[llength $clock_cells] < 2} {
  puts "FAIL eco-frame-bad: fewer than two clock buffers in $::env(FRAME_ODB)"
  exit 1
}
set moved [lindex $clock_cells 0]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + [[lindex [$block getRows] 0] getSpacing]}] $y
set resized [lindex $clock_cells 1]
set master [[$resized getMaster] getName]
set other [expr {[string match BUFx12* $master] ? "BUFx8_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L"}]
$resized swapMaster [[ord::get_db] findMaster $other]

set after [frame_record $block]
set changed [expr {[frame_compare $before $after] + [frame_compare $after $before]}]
if {$changed != 4} {
  puts "FAIL eco-frame-bad: $changed entries changed, where one move and one resize make 4"
  exit 1
}
puts "eco-frame-bad: a moved and a resized clock buffer caught ($changed entries)"
