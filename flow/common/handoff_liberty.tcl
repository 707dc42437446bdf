# Liberty view of one level at one corner, in a session with that corner alone

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# Constraints without port drivers
# write_timing_model counts an input's driving cell into every arc from that input, the clock
# port's included, and the chip drives the pins itself. We read the flow's final copy of the
# constraints, which keeps the reference pin of the port delays, without its set_driving_cell lines.
set source [open $::env(HANDOFF_FLOW_SDC)]
set constraints_path $work/${level}_${corner}_view.sdc
set constraints [open $constraints_path w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[string match "set_driving_cell*" [string trimleft $line]]} {
    incr dropped
  } else {
    puts $constraints $line
  }
}
close $source
close $constraints
utl::info FLW 7201 "$level $corner view: $dropped set_driving_cell lines left out of the constraints."

read_sdc $constraints_path
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name ${level}_$corner $::env(HANDOFF_OUT)
