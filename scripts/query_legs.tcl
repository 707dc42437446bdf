# Top-level legs of the query partition's stream ports against the partition's west budgets
# The query partition is closed with the unit's own budgets (360 ps in, 400 ps out) plus the top's
# share, which the speed grade sets (40 or 60 ps in, 50 ps out), so the top's legs may take at most
# that share. Slow corner, setup arrival times.

proc fail {message} {
  puts "FAIL query legs: $message"
  exit 1
}

foreach name {GRADE DEF SDC LIBS LEFS} {
  if {![info exists ::env(LEGS_$name)] || $::env(LEGS_$name) eq ""} {
    fail "LEGS_$name is not set"
  }
}
set grade $::env(LEGS_GRADE)
set spef [expr {[info exists ::env(LEGS_SPEF)] ? $::env(LEGS_SPEF) : ""}]
foreach path [concat $::env(LEGS_DEF) $::env(LEGS_SDC) $::env(LEGS_LIBS) $::env(LEGS_LEFS) $spef] {
  if {![file isfile $path]} {
    fail "missing input file $path"
  }
}

foreach lef $::env(LEGS_LEFS) {
  read_lef $lef
}
foreach library $::env(LEGS_LIBS) {
  read_liberty $library
}
read_def $::env(LEGS_DEF)
set ::clock_tree_built 1
read_sdc $::env(LEGS_SDC)

# The budgets are the speed grade's, which the constraints read, unless the environment sets them
foreach {side name} {in leg_in out leg_out} {
  if {[info exists ::env(LEGS_BUDGET_[string toupper $side])]} {
    set budget_$side $::env(LEGS_BUDGET_[string toupper $side])
  } elseif {[info exists ::wau_query_$name]} {
    set budget_$side [set ::wau_query_$name]
  } else {
    fail "no budget for the legs $side: the constraints read no speed grade"
  }
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set basis "parasitics from $spef"
} else {
  estimate_parasitics -placement
  set basis "parasitics estimated from placement"
}

# Delay of the top's leg, from the unit's port to the partition's pin or back, from the worst path
# through the partition's pin. A port whose pin the partition leaves untimed (an unread data bit)
# has no such path and is counted apart.
package require json
proc leg_delay {pin port} {
  with_output_to_variable report [list report_checks -through $pin -path_delay max -format json]
  # The timer's warnings share the captured text, ahead of the report itself
  set start [string first "\{" $report]
  if {$start < 0} {
    return ""
  }
  set paths [dict get [json::json2dict [string range $report $start end]] checks]
  if {[llength $paths] == 0} {
    return ""
  }
  set at_pin ""
  set at_port ""
  foreach point [dict get [lindex $paths 0] source_path] {
    if {[dict get $point pin] eq $pin} {
      set at_pin [dict get $point arrival]
    }
    if {[dict get $point pin] eq $port} {
      set at_port [dict get $point arrival]
    }
  }
  if {$at_pin eq "" || $at_port eq ""} {
    fail "the worst path through $pin does not pass $port"
  }
  return [expr {abs($at_pin - $at_port) * 1e12}]
}

set worst_in {0.0 none}
set worst_out {0.0 none}
set counted 0
set untimed 0
foreach port [get_ports -quiet {s_frame_* m_result_*}] {
  set name [get_full_name $port]
  if {[get_pins -quiet u_query/$name] eq ""} {
    fail "port $name has no pin of its name on u_query"
  }
  set leg [leg_delay u_query/$name $name]
  if {$leg eq ""} {
    incr untimed
    continue
  }
  if {[get_property $port direction] eq "input"} {
    if {$leg > [lindex $worst_in 0]} {
      set worst_in [list $leg $name]
    }
  } else {
    if {$leg > [lindex $worst_out 0]} {
      set worst_out [list $leg $name]
    }
  }
  incr counted
}
if {$counted == 0} {
  fail "no timed stream ports found"
}

puts "query legs: $counted timed stream ports, $untimed untimed at the partition, $basis"
set failed 0
foreach {label worst budget} [list in $worst_in $budget_in out $worst_out $budget_out] {
  lassign $worst leg port
  set verdict [expr {$leg <= $budget ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s query legs %s %s: worst %.1f ps at %s, budget %.1f ps" $verdict $grade $label $leg $port $budget]
}
exit [expr {$failed ? 1 : 0}]
