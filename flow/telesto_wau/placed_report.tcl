# Placed outputs and slow-corner timing of the unit top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc

# The placed timing is only meaningful with the on-chip variation derates of the constraints
set sdc [open $::env(RESULTS_DIR)/3_place.sdc]
set constraints [read $sdc]
close $sdc
foreach needed {{set_timing_derate -early} {set_timing_derate -late} {set_clock_uncertainty -setup}} {
  if {[string first $needed $constraints] < 0} {
    utl::error FLW 7131 "The placed constraints hold no '$needed', so the placed timing would be optimistic."
  }
}

# Database, DEF and netlist
set out $::env(PLACED_DIR)
file mkdir $out/reports
write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v

# Setup at the slow corner with placement parasitics
estimate_parasitics -placement
set report $out/reports/placed_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
utl::info FLW 7132 "Placed timing written to $report."
