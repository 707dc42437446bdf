# Feedthrough buffers: a net from an input port straight to an output port gets one buffer

# The RTL passes the lanes of the banks further east as plain wires. Port buffering leaves a net
# between two ports alone, so each gets a buffer here, midway between its pins, which also
# shields the top's wires on either side from each other.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster "BUFx4_ASAP7_75t_[string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]"]

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set count 0
foreach net [$block getNets] {
  set inputs {}
  set outputs {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs $bterm
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend outputs $bterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] == 0 || [llength [$net getITerms]]} {
    continue
  }

  set output_net [odb::dbNet_create $block "[$net getName]_feedthrough"]
  foreach bterm $outputs {
    $bterm connect $output_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "feedthrough_buffer_$count"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net

  lassign [pin_center [lindex $inputs 0]] input_x input_y
  lassign [pin_center [lindex $outputs 0]] output_x output_y
  $buffer setLocation [expr {($input_x + $output_x) / 2}] [expr {($input_y + $output_y) / 2}]
  $buffer setPlacementStatus PLACED
  incr count
}
global_connect
utl::info FLW 960 "feedthroughs: $count buffers"
