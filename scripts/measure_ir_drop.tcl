# Static IR drop of one level on both rails, at the slow corner, in one session

proc fail {message} {
  puts "FAIL ir drop $::level: $message"
  exit 1
}

foreach name {LEVEL DEF SDC LIBS LEFS LIMITS OUT} {
  if {![info exists ::env(MEASURE_$name)] || $::env(MEASURE_$name) eq ""} {
    puts "FAIL ir drop: MEASURE_$name is not set"
    exit 1
  }
}
set level $::env(MEASURE_LEVEL)
foreach name {SPEF ACTIVITY SOURCES BLOCK_RESULTS LAYER_RC} {
  set $name [expr {[info exists ::env(MEASURE_$name)] ? $::env(MEASURE_$name) : ""}]
}
foreach path [concat $::env(MEASURE_DEF) $::env(MEASURE_SDC) $::env(MEASURE_LIBS) $::env(MEASURE_LEFS) \
    $::env(MEASURE_LIMITS) $SPEF $ACTIVITY $SOURCES $BLOCK_RESULTS $LAYER_RC] {
  if {![file isfile $path]} {
    fail "missing input file $path"
  }
}

# Limit of this level, from its sign-off limits
set handle [open $::env(MEASURE_LIMITS)]
set limits [read $handle]
close $handle
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit]} {
  fail "no ir_drop_pct in $::env(MEASURE_LIMITS)"
}

# Design
foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
foreach library $::env(MEASURE_LIBS) {
  read_liberty $library
}
read_def $::env(MEASURE_DEF)
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach script $LAYER_RC {
  source $script
}
if {$SPEF ne ""} {
  read_spef $SPEF
} else {
  estimate_parasitics -placement
}

# Cell power
# Without the workload's activity every input toggles in one cycle of ten, and the figure is an estimate.
if {$ACTIVITY eq ""} {
  set_power_activity -input -activity 0.1
  set basis "ESTIMATE (input activity 0.1)"
} elseif {[string match *.saif* $ACTIVITY]} {
  read_saif $ACTIVITY
  set basis "workload activity from $ACTIVITY"
} else {
  read_vcd $ACTIVITY
  set basis "workload activity from $ACTIVITY"
}

# Macro power
# The kit's memories have no power model of use, so each gets the specification's figure in W.
set macro_power {fakeram_256x128 0.004 fakeregfile_128x64 0.002}
foreach block_result $BLOCK_RESULTS {
  set handle [open $block_result]
  set text [read $handle]
  close $handle
  if {![regexp -line {^power ([a-z_]+) ([0-9.e+-]+) W} $text -> block watts]} {
    fail "no power line in $block_result"
  }
  dict set macro_power $block $watts
}
set macro_total 0.0
dict for {master watts} $macro_power {
  foreach instance [get_cells -quiet -filter "ref_name == $master"] {
    set_pdnsim_inst_power -inst [get_full_name $instance] -power $watts
    set macro_total [expr {$macro_total + $watts}]
  }
}
with_output_to_variable power_report {report_power}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> macro_model]} {
  fail "power report not understood"
}
set cell_total [expr {$total - $macro_model}]

# Feed points
# A partition is fed at its own supply pins. The top is fed at the bump sites in the sources file,
# one point per line as net, layer, x and y in um.
set feeds {}
if {$SOURCES ne ""} {
  set handle [open $SOURCES]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    if {[scan $line "%s %s %f %f" net layer x y] != 4} {
      close $handle
      fail "source line not understood: $line"
    }
    dict lappend feeds $net "$x,$y"
  }
  close $handle
}

# Drop per rail, against the slow corner's supply
set supply 0.63
set output [open $::env(MEASURE_OUT) w]
puts $output [format "power %s %.6f W" $level [expr {$macro_total + $cell_total}]]
puts [format "ir drop %s: macros %.2f mW, cells %.2f mW, %s" $level [expr {$macro_total * 1e3}] \
  [expr {$cell_total * 1e3}] $basis]
set failed 0
foreach net {VDD VSS} {
  set options {}
  if {$SOURCES ne ""} {
    if {![dict exists $feeds $net]} {
      fail "no feed points for $net in $SOURCES"
    }
    set vsrc [file rootname $::env(MEASURE_OUT)].$net.vsrc
    set handle [open $vsrc w]
    foreach point [dict get $feeds $net] {
      # Each point is a 1 um square, inside the 1.6 um strap that it lies on
      puts $handle "$point,1.0,[expr {$net eq "VDD" ? $supply : 0.0}]"
    }
    close $handle
    lappend options -vsrc $vsrc
  }
  with_output_to_variable grid_report [list analyze_power_grid -net $net {*}$options]
  if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V} $grid_report -> drop]} {
    puts $grid_report
    fail "no drop reported for $net"
  }
  set percent [expr {100.0 * $drop / $supply}]
  puts $output [format "drop %s %s %.3f mV %.3f %%" $level $net [expr {$drop * 1e3}] $percent]
  set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s ir drop %s %s: %.2f mV, %.3f%% of %.2f V, limit %.1f%%" $verdict $level $net \
    [expr {$drop * 1e3}] $percent $supply $limit]
}
close $output
exit [expr {$failed ? 1 : 0}]
