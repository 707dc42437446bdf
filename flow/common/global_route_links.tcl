# After global routing and its repair: the scan chains' links, repaired at their own margin
# (scan_links.tcl). The main repair before this hook left them out; from here on the constraints
# time every link, and the stage's constraints are written without the exception.
source [file join [file dirname [info script]] scan_links.tcl]
global_route -start_incremental
scan_links_repair
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_scan_links.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
