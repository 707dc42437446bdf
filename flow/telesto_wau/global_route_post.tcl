# After global routing and its repair: the whole route once more
#
# The incremental routes after repair place the new buffers' nets around the old ones, and at the
# corner of channel c1 and bank 1 they have left over a thousand tracks of overflow, which
# detailed routing turned into shorts. A whole global route clears most of it. The run stops here
# if more than a few tracks stay over, because detailed routing resolves single tracks only.
set report $::env(REPORTS_DIR)/congestion_post_reroute.rpt
set max_overflow 4

proc overflow_tracks {report} {
  set tracks 0
  if {[file exists $report]} {
    set stream [open $report]
    foreach line [split [read $stream] \n] {
      if {[regexp {congestion:(\d+)} $line -> over]} {
        incr tracks $over
      }
    }
    close $stream
  }
  return $tracks
}

global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)
set tracks [overflow_tracks $report]
utl::info FLW 981 "global route after repair: $tracks tracks of overflow"
if {$tracks > $max_overflow} {
  utl::error FLW 980 "global route after repair leaves $tracks tracks of overflow, more than $max_overflow ($report)"
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
