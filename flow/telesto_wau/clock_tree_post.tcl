# After the clock tree: constraints read again, balance report, repair


# Chains by clock leaf, as in the partitions
if {[info exists ::env(SCAN_LEAF_ORDER)]} {
  source [file join [file dirname [info script]] .. common scan_leaf_order.tcl]
}

# Constraints against the built tree
# The port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
uplevel #0 [list source $::env(CONSTRAINTS_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance against the partitions
# A partition's own registers are clocked its view's insertion delay after its clk pin, so the
# latency and skew are reported with that delay added.
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1

# Repair and legalize
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
