# Worst slack and the slack of every endpoint of one level, at one corner, under one SDC

proc fail {message} {
  puts "FAIL handoff slack: $message"
  exit 1
}

foreach name {TOP NETLIST LIBS SPEF SDC SOURCE OUT} {
  if {![info exists ::env(SLACK_$name)] || $::env(SLACK_$name) eq ""} {
    fail "SLACK_$name is not set"
  }
}
foreach path [concat $::env(SLACK_NETLIST) $::env(SLACK_LIBS) $::env(SLACK_SPEF) $::env(SLACK_SDC)] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}
set source $::env(SLACK_SOURCE)
set out $::env(SLACK_OUT)

# Design
foreach library $::env(SLACK_LIBS) {
  read_liberty $library
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_TOP)
read_spef $::env(SLACK_SPEF)
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-9} {
  fail "the libraries' time unit is not 1 ps"
}

# Constraints
# The project's own constraints look up their reference register once the tree is built, and
# sign-off times them with the clocks propagated. A written file must stand alone, so it gets
# nothing beyond read_sdc.
switch $source {
  original {
    set ::clock_tree_built 1
    read_sdc $::env(SLACK_SDC)
    set_propagated_clock [all_clocks]
  }
  written {
    read_sdc $::env(SLACK_SDC)
  }
  default {
    fail "SLACK_SOURCE is $source, expected original or written"
  }
}

# Slack
set result [open $out w]
puts $result "# $::env(SLACK_TOP) under $::env(SLACK_SDC) ($source), ps"
puts $result [format "worst setup %.4f" [sta::worst_slack -max]]
puts $result [format "worst hold %.4f" [sta::worst_slack -min]]
close $result
report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 \
  -digits 4 -no_line_splits > $out.setup
report_checks -path_delay min -format end -group_path_count 1000000 -endpoint_path_count 1 \
  -digits 4 -no_line_splits > $out.hold
