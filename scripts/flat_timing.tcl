# Flat timing of the unit across both levels, at one corner and in one mode per session

proc fail {message} {
  puts "FAIL flat timing: $message"
  exit 1
}

foreach name {GRADE CORNER MODE SDC LIBS NETLISTS} {
  if {![info exists ::env(FLAT_$name)] || $::env(FLAT_$name) eq ""} {
    fail "FLAT_$name is not set"
  }
}
set grade $::env(FLAT_GRADE)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set partitions {u_bank0 wau_bank u_bank1 wau_bank u_bank2 wau_bank u_bank3 wau_bank u_query wau_query}

# Inputs
# Every level needs its routed netlist and its extracted parasitics. FLAT_TRIAL=1 lets a trial run
# go on with what exists, and says which levels then have no parasitics.
set trial [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL) eq "1"}]
foreach path [concat $::env(FLAT_SDC) $::env(FLAT_LIBS) $::env(FLAT_NETLISTS)] {
  if {![file isfile $path]} {
    fail "missing $path: flat timing needs the routed netlist of every level"
  }
}
set spef {}
foreach level {telesto_wau wau_bank wau_query} {
  set variable FLAT_SPEF_$level
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {$path ne "" && [file isfile $path]} {
    dict set spef $level $path
  } elseif {$trial} {
    puts "note: no parasitics for $level ($path), its wires are ideal in this trial"
  } else {
    fail "no extracted parasitics for $level ($path): flat timing needs a routed, extracted level"
  }
}

# Design
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design telesto_wau
foreach {instance master} $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] == 0 || [get_property $cell ref_name] ne $master} {
    fail "$instance is not a linked $master"
  }
}

# Constraints and parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# In the shift mode scan_en is held at 1, and the timer then passes no edge through a clock gate
# whose test enable is that constant, which leaves the endpoints behind the banks' gates untimed.
# The flat run leaves scan_en free instead, so the gates pass the clock and the shift and capture
# paths are both timed at the shift period. scan_en itself is static in the test and stays untimed,
# so the scan-enable pins are the only endpoints allowed without a constraint.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
# The kit memories have a typical view only, so they get the 10% derate of such cells at both corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
if {[dict exists $spef telesto_wau]} {
  read_spef [dict get $spef telesto_wau]
}
foreach {instance master} $partitions {
  if {[dict exists $spef $master]} {
    read_spef -path $instance [dict get $spef $master]
  }
}

# Every endpoint must be timed
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [sta::redirect_string_end]
set unconstrained [regexp -all -line {^  \S+$} $unconstrained_report]
if {$mode eq "shift"} {
  set unconstrained [expr {$unconstrained - [regexp -all -line {^  \S+/SE$} $unconstrained_report]}]
}

# Slack
puts "flat timing $grade $mode $corner"
set failed 0
if {$unconstrained > 0} {
  puts "FAIL flat timing $grade $mode $corner endpoints: $unconstrained endpoints are not timed"
  puts $unconstrained_report
  incr failed
}
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s flat timing %s %s %s %s: WNS %.1f ps, TNS %.1f ps" $verdict $grade $mode $corner $check $worst $total]
}

# Worst paths of the whole unit, so that a miss anywhere is traced in the log
foreach {check side} {setup max hold min} {
  puts "worst $check paths of the unit"
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
      -sort_by_slack] {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    puts [format "  %8.1f ps  %s -> %s" [expr {[$path_end slack] * 1e12}] $start [get_full_name [$path_end pin]]]
  }
}
report_checks -path_delay min -format full_clock_expanded -digits 1

# Paths across a partition boundary
set boundary [get_pins -of_objects [get_cells [dict keys $partitions]]]
foreach {check side} {setup max hold min} {
  puts "worst $check paths across a partition boundary"
  foreach path_end [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 \
      -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    puts [format "  %8.1f ps  %s -> %s" [expr {[$path_end slack] * 1e12}] $start [get_full_name [$path_end pin]]]
  }
}
report_checks -through $boundary -path_delay max -format full_clock_expanded -digits 1
report_checks -through $boundary -path_delay min -format full_clock_expanded -digits 1
exit [expr {$failed ? 1 : 0}]
