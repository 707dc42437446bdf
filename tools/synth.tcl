# Partition synthesis with gatesyn, called from tools.mk

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_OUT_DIR)

set_thread_count $::env(NUM_CORES)

# Libraries
# The standard cells go first, since the first library sets the time unit (ps). The kit macros
# come last and stay black boxes, timed by their own Liberty.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
if {[llength $::env(SYNTH_MACRO_LIBS)]} {
  read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}
read_lef $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(SYNTH_MACRO_LEFS)

# Register handling
# Registers stay one to one with the RTL and never hold their complement, so that the
# register check of sign-off and the scan swap (DFFHQN to SDFH) can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_SOURCES)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 10 > $out/synth_timing.txt
write_netlist -flat $out/synth.v
