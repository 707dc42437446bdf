# Hold repair of the scan chains' links with a margin of their own
#
# A link is the path from one scan flop's output to the next flop's SI pin: a short local wire,
# on which the sign-off extraction has little room to differ from the flow's estimate. With
# SCAN_LINK_HOLD_MARGIN set, the level's main repair leaves these paths out by a hold-only false
# path, and scan_links_repair then repairs them alone at that margin. Paths from scan_in ports to
# the first flop of each chain keep the main margin. Sign-off reads the project's constraints,
# which carry no such exception, and times every link.

proc scan_link_sinks {} {
  return [get_pins -quiet */SI]
}

proc scan_links_exclude {} {
  set sinks [scan_link_sinks]
  if {[llength $sinks] == 0} {
    utl::error FLW 7301 "scan links: no SI pins found"
  }
  set_false_path -hold -from [all_registers -clock_pins] -to $sinks
  utl::info FLW 7302 "scan links: [llength $sinks] SI pins left out of the main hold repair"
}

proc scan_links_include {} {
  unset_path_exceptions -hold -from [all_registers -clock_pins] -to [scan_link_sinks]
}

proc scan_links_repair {} {
  scan_links_include
  set margin $::env(SCAN_LINK_HOLD_MARGIN)
  utl::info FLW 7303 "scan links: hold repair at a margin of $margin"
  repair_timing -hold -hold_margin $margin -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -max_buffer_percent 50 -verbose
}
