# Slack of one level after global routing, on the flow's estimate, against the same endpoints on the
# sign-off's extraction: setup at the slow corner, hold at the fast corner

proc fail {message} {
  puts "FAIL timing correlation: $message"
  exit 1
}

# Inputs
set script [file normalize [info script]]
set stage [expr {[info exists ::env(CORRELATION_STAGE)] ? $::env(CORRELATION_STAGE) : "estimate"}]
foreach name {LEVEL GLOBAL_ROUTE_ODB FINAL_ODB SDC SLOW_LIBS FAST_LIBS SLOW_SPEF FAST_SPEF SIGNOFF_SLOW SIGNOFF_FAST OUT} {
  if {![info exists ::env(CORRELATION_$name)] || $::env(CORRELATION_$name) eq ""} {
    fail "CORRELATION_$name is not set"
  }
}
if {![info exists ::env(PLATFORM_DIR)]} {
  fail "PLATFORM_DIR is not set"
}
set level $::env(CORRELATION_LEVEL)
set out $::env(CORRELATION_OUT)
set count [expr {[info exists ::env(CORRELATION_COUNT)] ? $::env(CORRELATION_COUNT) : 20}]
set signoff(slow) $::env(CORRELATION_SIGNOFF_SLOW)
set signoff(fast) $::env(CORRELATION_SIGNOFF_FAST)
set inputs [concat $::env(CORRELATION_GLOBAL_ROUTE_ODB) $::env(CORRELATION_FINAL_ODB) $::env(CORRELATION_SDC) \
  $::env(CORRELATION_SLOW_LIBS) $::env(CORRELATION_FAST_LIBS) $::env(CORRELATION_SLOW_SPEF) \
  $::env(CORRELATION_FAST_SPEF) $::env(PLATFORM_DIR)/setRC.tcl \
  $signoff(slow)/sta.tsv $signoff(slow)/setup.rpt $signoff(fast)/sta.tsv $signoff(fast)/hold.rpt]
foreach path $inputs {
  if {![file isfile $path]} {
    fail "missing input file $path"
  }
}

# The flow's settings export SCAN_FREE for implementation runs; sign-off reads the constraints without it.
unset -nocomplain ::env(SCAN_FREE)

proc load_libraries {} {
  define_corners slow fast
  foreach library $::env(CORRELATION_SLOW_LIBS) {
    read_liberty -corner slow $library
  }
  foreach library $::env(CORRELATION_FAST_LIBS) {
    read_liberty -corner fast $library
  }
}

# The constraints place the port delays at the register nearest the mean clock arrival, so the
# parasitics must be in before them. The caller loads them again afterwards, because the timer keeps
# each net's reduced model from that first look.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(CORRELATION_SDC)
  set_propagated_clock [all_clocks]
  if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-9} {
    fail "the libraries' time unit is not 1 ps"
  }
  set pins {}
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
      lappend pins "[get_name $clock] [get_full_name [lindex $words $at+1]]"
    }
  }
  return $pins
}

# Endpoints by name
proc endpoint_object {name} {
  if {[string first / $name] < 0} {
    set found [get_ports -quiet $name]
  } else {
    set found [get_pins -quiet $name]
    if {![llength $found]} {
      set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
  }
  if {[llength $found] != 1} {
    fail "endpoint $name is not in the design"
  }
  return $found
}

proc endpoint_slack {name side corner} {
  set ends [find_timing_paths -to [endpoint_object $name] -path_delay $side -corner $corner]
  if {![llength $ends]} {
    fail "no $side path ends at $name at the $corner corner"
  }
  # An endpoint can close paths of several groups (a max delay beside its clock), one end each.
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      fail "slack '$slack' at $name at the $corner corner"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Endpoint and slack pairs, worst first, one pair per endpoint
proc worst_endpoints {side corner count} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count $count -sort_by_slack] {
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $found $name]} {
      dict set found $name [get_property $end slack]
    }
  }
  if {![dict size $found]} {
    fail "no $side path at the $corner corner"
  }
  return [lrange $found 0 [expr {2 * $count - 1}]]
}

# Extracted reading, in a session of its own
if {$stage eq "extracted"} {
  load_libraries
  read_db $::env(CORRELATION_FINAL_ODB)
  read_spef -corner slow $::env(CORRELATION_SLOW_SPEF)
  read_spef -corner fast $::env(CORRELATION_FAST_SPEF)
  set reference [read_constraints]
  read_spef -corner slow $::env(CORRELATION_SLOW_SPEF)
  read_spef -corner fast $::env(CORRELATION_FAST_SPEF)

  # Nets without parasitics
  # Open outputs (spare cells, unused carry pins) have none and load nothing; any other net fails.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    fail "cannot read report_parasitic_annotation"
  }
  set open_outputs 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [endpoint_object $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      fail "net [get_full_name $net] of driver $name has no extracted parasitics"
    }
    incr open_outputs
  }
  if {$open_outputs != $unannotated} {
    fail "report_parasitic_annotation lists $open_outputs of its $unannotated unannotated drivers"
  }

  set result [open $out.extracted w]
  puts $result "reference\t[join $reference {, }]"
  puts $result "open_outputs\t$open_outputs"
  set handover [open $out.endpoints]
  foreach line [split [string trim [read $handover]] \n] {
    lassign [split $line \t] side corner name
    puts $result "slack\t$side\t$corner\t$name\t[endpoint_slack $name $side $corner]"
  }
  close $handover
  foreach {side corner} {min fast max slow} {
    lassign [worst_endpoints $side $corner 1] name slack
    puts $result "worst\t$side\t$corner\t$name\t$slack"
  }
  close $result
  exit 0
}

# Sign-off's reading
proc signoff_slacks {folder side} {
  set slacks {}
  set worst ""
  set facts [open $folder/sta.tsv]
  while {[gets $facts line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side} {
      set value [lindex $fields 4]
      set pin [lindex $fields 5]
      if {[llength $fields] != 7 || ![string is double -strict $value]} {
        fail "$folder/sta.tsv: cannot read '$line'"
      }
      set value [expr {$value * 1000.0}]
      if {![dict exists $slacks $pin] || $value < [dict get $slacks $pin]} {
        dict set slacks $pin $value
      }
    } elseif {[lindex $fields 0] eq "worst" && [lindex $fields 1] eq $side} {
      set worst [lindex $fields 2]
      if {![string is double -strict $worst]} {
        fail "$folder/sta.tsv: cannot read '$line'"
      }
    }
  }
  close $facts
  if {![dict size $slacks] || $worst eq ""} {
    fail "$folder/sta.tsv holds no $side slack"
  }
  return [list $slacks [expr {$worst * 1000.0}]]
}

proc report_worst {path} {
  set worst ""
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[string match "*slack (*" $line]} {
      if {![regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
        fail "$path: cannot read '$line'"
      }
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
  }
  close $report
  if {$worst eq ""} {
    fail "$path holds no slack"
  }
  return [expr {$worst * 1000.0}]
}

set checks {hold min fast setup max slow}
foreach {check side corner} $checks {
  lassign [signoff_slacks $signoff($corner) $side] signoff_slack($check) signoff_worst($check)
  set report_worst($check) [report_worst $signoff($corner)/$check.rpt]
  # The report prints ns to four places, so it agrees with the facts to 0.05 ps.
  if {abs($report_worst($check) - $signoff_worst($check)) > 0.05} {
    fail "$signoff($corner)/$check.rpt gives [format %.1f $report_worst($check)] ps, its sta.tsv [format %.3f $signoff_worst($check)] ps"
  }
  set signoff_list($check) {}
  foreach {pin slack} [lsort -stride 2 -index 1 -real [dict get $signoff_slack($check)]] {
    lappend signoff_list($check) $pin
    if {[llength $signoff_list($check)] == $count} {
      break
    }
  }
}

# Estimate after global routing
load_libraries
read_db $::env(CORRELATION_GLOBAL_ROUTE_ODB)
if {![grt::have_routes]} {
  fail "$::env(CORRELATION_GLOBAL_ROUTE_ODB) holds no global routes"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
set reference [read_constraints]
estimate_parasitics -global_routing

set handover [open $out.endpoints w]
foreach {check side corner} $checks {
  set estimate_list($check) {}
  foreach {name slack} [worst_endpoints $side $corner $count] {
    lappend estimate_list($check) $name
    set estimate($check,$name) $slack
  }
  set worst_estimate($check) [list [lindex $estimate_list($check) 0] $estimate($check,[lindex $estimate_list($check) 0])]
  foreach name $signoff_list($check) {
    if {![info exists estimate($check,$name)]} {
      set estimate($check,$name) [endpoint_slack $name $side $corner]
    }
  }
  foreach name [lsort -unique [concat $estimate_list($check) $signoff_list($check)]] {
    puts $handover "$side\t$corner\t$name"
  }
}
close $handover

# Extracted reading
set ::env(CORRELATION_STAGE) extracted
if {[catch {exec [info nameofexecutable] -no_init -threads [ord::thread_count] -exit $script >& $out.extracted.log}]} {
  set log [open $out.extracted.log]
  set lines [split [string trim [read $log]] \n]
  close $log
  set failed [lmap line [lsearch -all -inline $lines "FAIL*"] { string map {"FAIL timing correlation: " ""} $line }]
  fail "the extracted session stopped: [expr {[llength $failed] ? [join $failed {; }] : [lindex $lines end]}]"
}
set result [open $out.extracted]
while {[gets $result line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    reference { set extracted_reference [lindex $fields 1] }
    open_outputs { set open_outputs [lindex $fields 1] }
    slack {
      lassign $fields kind side corner name slack
      set extracted($side,$corner,$name) $slack
    }
    worst {
      lassign $fields kind side corner name slack
      set worst_extracted($side,$corner) [list $name $slack]
    }
    default { fail "$out.extracted: cannot read '$line'" }
  }
}
close $result

# Table
set lines {}
lappend lines "timing correlation $level, ps: after global routing on estimated parasitics\
  ([file tail $::env(CORRELATION_GLOBAL_ROUTE_ODB)]), and on the sign-off's extraction\
  ([file tail $::env(CORRELATION_FINAL_ODB)], [file tail $::env(CORRELATION_SLOW_SPEF)] slow, [file tail $::env(CORRELATION_FAST_SPEF)] fast)"
lappend lines "reference pins: estimate [join $reference {, }]; extracted $extracted_reference"
foreach corner {slow fast} {
  set facts [open $signoff($corner)/sta.tsv]
  set pins [lsearch -all -inline [split [read $facts] \n] "reference\t*"]
  close $facts
  lappend lines "reference pins, sign-off [file tail $signoff($corner)]: [join [lmap row $pins { join [lrange [split $row \t] 1 2] { } }] {, }]"
}
lappend lines "unannotated drivers on the extraction: $open_outputs, each an open output"
lappend lines ""
set rows [list [list endpoint check corner "listed by" estimate extracted difference sign-off]]
foreach {check side corner} $checks {
  set names [lsort -unique [concat $estimate_list($check) $signoff_list($check)]]
  set ordered [lsort -real -index 1 [lmap name $names { list $name $estimate($check,$name) }]]
  set total 0.0
  set largest 0.0
  foreach pair $ordered {
    set name [lindex $pair 0]
    set listed [expr {$name in $estimate_list($check) ? ($name in $signoff_list($check) ? "both" : "estimate") : "sign-off"}]
    if {![info exists extracted($side,$corner,$name)]} {
      fail "the extracted session gave no slack at $name"
    }
    if {![dict exists $signoff_slack($check) $name]} {
      fail "[file tail $signoff($corner)]/sta.tsv has no $check slack at $name"
    }
    set difference [expr {$extracted($side,$corner,$name) - $estimate($check,$name)}]
    set total [expr {$total + $difference}]
    if {abs($difference) > abs($largest)} {
      set largest $difference
    }
    lappend rows [list $name $check $corner $listed [format %+.2f $estimate($check,$name)] \
      [format %+.2f $extracted($side,$corner,$name)] [format %+.2f $difference] \
      [format %+.2f [dict get $signoff_slack($check) $name]]]
  }
  set summary($check) [format "%s at the %s corner, %d endpoints: extracted less estimate %+.2f ps on average, %+.2f ps at most" \
    $check $corner [llength $ordered] [expr {$total / [llength $ordered]}] $largest]
}
set widths {}
foreach column [lindex $rows 0] {
  lappend widths 0
}
foreach row $rows {
  for {set i 0} {$i < [llength $row]} {incr i} {
    lset widths $i [expr {max([lindex $widths $i], [string length [lindex $row $i]])}]
  }
}
foreach row $rows {
  set cells {}
  for {set i 0} {$i < [llength $row]} {incr i} {
    lappend cells [format [expr {$i < 4 ? "%-*s" : "%*s"}] [lindex $widths $i] [lindex $row $i]]
  }
  lappend lines [string trimright [join $cells "  "]]
}
lappend lines ""
foreach {check side corner} $checks {
  lappend lines $summary($check)
}

# Worst slack against the sign-off report
foreach {check side corner} $checks {
  lassign $worst_estimate($check) estimate_name estimate_slack
  lassign $worst_extracted($side,$corner) extracted_name extracted_slack
  set report "[file tail $signoff($corner)]/$check.rpt"
  lappend lines [format "worst %s at the %s corner: estimate %+.2f (%s), extracted %+.2f (%s), sign-off %s %+.1f (%s)" \
    $check $corner $estimate_slack $estimate_name $extracted_slack $extracted_name $report $report_worst($check) \
    [lindex $signoff_list($check) 0]]
  if {[format %.1f $extracted_slack] eq [format %.1f $report_worst($check)]} {
    lappend lines "  this reading's worst $check slack equals the sign-off report's ([format %+.1f $report_worst($check)] ps)"
  } else {
    lappend lines [format "  DIFFERS: this reading's worst %s slack is %+.1f ps, the sign-off report's %+.1f ps" \
      $check $extracted_slack $report_worst($check)]
  }
}

set table [open $out w]
foreach line $lines {
  puts $line
  puts $table $line
}
close $table
