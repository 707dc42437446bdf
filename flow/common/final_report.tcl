# Routed timing at the slow and the fast corner, on the extracted parasitics, with area and cells

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $results/6_final.odb

# The flow's own copy of the constraints keeps the reference pin that the repairs worked to
read_sdc $results/6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}

# Slack by corner
set report [open $reports/final_timing.rpt w]
puts $report "routed timing of $::env(DESIGN_NAME) on extracted parasitics (ps)"
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    puts $report [format "%s_wns_%s %.1f" $check $corner [sta::worst_slack -corner $corner -$side]]
    puts $report [format "%s_tns_%s %.1f" $check $corner [sta::total_negative_slack -corner $corner -$side]]
  }
}

# Area and cells, without fill and taps
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
}
set die [$block getDieArea]
puts $report [format "die_area_um2 %.1f" [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report "cells $cells"
close $report

sta::redirect_file_append_begin $reports/final_timing.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format full_clock_expanded -digits 1
  report_checks -path_delay min -corner $corner -format full_clock_expanded -digits 1
}
report_clock_skew -digits 1
sta::redirect_file_end
