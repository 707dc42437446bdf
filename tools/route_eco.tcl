# Post-route timing ECO on extracted parasitics, run by laypnr on the routed database
#
# The repair reads the project's constraints with scan_en free, so that the shift paths count.
# It sizes, adds and removes cells on data paths and legalizes and routes them incrementally.
# The clock tree and the pins stay as they are, which the frame check at the end confirms.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Cuts with the kit's via resistances, which its RC file gives in kilohms
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  utl::error FLW 7401 "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}

# Frame and tree as routed
source [file join [file dirname [info script]] .. flow common frame_record.tcl]
set frame_before [frame_record $block]
set held {}
foreach inst [frame_clock_instances $block] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# Constraints against extracted wires
remove_fillers
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
uplevel #0 [list source $::env(CONSTRAINTS_SDC)]
set_propagated_clock [all_clocks]
proc slack_line {when} {
  set figures {}
  foreach corner {slow fast} {
    lappend figures [format "setup %s %.1f hold %s %.1f" $corner [sta::worst_slack -corner $corner -max] \
      $corner [sta::worst_slack -corner $corner -min]]
  }
  utl::info FLW 7402 "routed ECO $when (ps): [join $figures {, }]"
}
slack_line before

# Repair, legalize, route and extract again, each round taken back if it loses
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $::env(ECO_ROUTE_ARGS)

# Threshold voltage back by slack, where the level caps its SLVT share
extract_parasitics -for_timing -exact -ext_model_file $::env(RCX_RULES)
if {[info exists ::env(ECO_SLVT_SHARE)]} {
  source [file join [file dirname [info script]] .. flow common vt_recover.tcl]
  extract_parasitics -for_timing -exact -ext_model_file $::env(RCX_RULES)
}
slack_line after
report_design_area

# Fillers, supplies and the frame check
foreach object $held {
  $object setDoNotTouch 0
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set frame_after [frame_record $block]
set changed [expr {[frame_compare $frame_before $frame_after] + [frame_compare $frame_after $frame_before]}]
if {$changed != 0} {
  utl::error FLW 7405 "routed ECO moved or changed clock cells or pin shapes ($changed entries)"
}
utl::info FLW 7406 "routed ECO: [llength $frame_before] clock cells and pin shapes unchanged"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
