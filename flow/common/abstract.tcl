# Partition views for the top: the Liberty view of the corner this session was started at,
# and with the slow corner the abstract LEF

set corner [dict get {WC slow TC typical BC fast} $::env(CORNER)]
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $results/6_final.odb

# The view must not carry the port driver of the partition's own SDC, since the top drives
# the pins itself and would count that driver twice. The flow's own copy of the constraints
# keeps the reference pin of the port delays that the repairs worked to.
set source [open $results/6_final.sdc]
set constraints [open $::env(OBJECTS_DIR)/abstract_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trimleft $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints

read_sdc $::env(OBJECTS_DIR)/abstract_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef

  # Obstructions clipped to the outline
  # The writer bloats the obstructions 23 nm below the south edge, which covers the south pins
  # from outside and leaves the top no way in. We cut every OBS rectangle back to the SIZE box.
  set lef [open $results/$design.lef]
  set lines [split [read $lef] \n]
  close $lef
  set width {}
  set clipped 0
  set in_obstruction 0
  set output {}
  foreach line $lines {
    regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      if {$width eq ""} {
        utl::error FLW 7141 "Abstract of $design has no SIZE ahead of its obstructions."
      }
      set box [list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
      if {$box ne [list $x0 $y0 $x1 $y1]} {
        incr clipped
        set line "$indent[join $box { }] ;"
      }
    }
    lappend output $line
  }
  set lef [open $results/$design.lef w]
  puts -nonewline $lef [join $output \n]
  close $lef
  utl::info FLW 7142 "Abstract of $design: $clipped obstruction rectangles clipped to $width x $height um."
}
