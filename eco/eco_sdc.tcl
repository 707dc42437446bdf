# Constraints of the ECO layout, read again once the new registers exist, since the
# crossing lists are resolved when they are read
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_0_start.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
