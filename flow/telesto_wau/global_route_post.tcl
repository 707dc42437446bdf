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

# Hold on the routes' wires
# The repair after the tree prices a long net at the platform's average wire, which overstates
# delay on M4 to M6. Long scan_in wires to the first flop of a chain then read some 25 ps faster
# here, and their hold at the slow corner, whose clock gap grows with insertion, falls short
# until the ECO. The ends under the tree's hold margin are repaired now, with the constraints read
# against the built tree, and the ends that meet it are not padded further. The margin covers the
# routed wires, which read up to 4 ps faster than the router's estimate on these paths.
set ::clock_tree_built 1
uplevel #0 [list source $::env(CONSTRAINTS_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -min
source $::env(GLOBAL_ROUTE_HOLD_TCL)
detailed_placement

global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)
set tracks [overflow_tracks $report]
utl::info FLW 981 "global route after repair: $tracks tracks of overflow"
if {$tracks > $max_overflow} {
  utl::error FLW 980 "global route after repair leaves $tracks tracks of overflow, more than $max_overflow ($report)"
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
