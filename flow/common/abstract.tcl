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
}
