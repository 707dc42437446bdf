# Static IR drop of one level on both rails, at the power of its sign-off run, in one session

proc fail {message} {
  puts "FAIL ir drop $::level: $message"
  exit 1
}

foreach name {LEVEL DEF LEFS LIMITS POWER OUT} {
  if {![info exists ::env(MEASURE_$name)] || $::env(MEASURE_$name) eq ""} {
    puts "FAIL ir drop: MEASURE_$name is not set"
    exit 1
  }
}
set level $::env(MEASURE_LEVEL)
source [file join [file dirname [info script]] .. flow common unit_geometry.tcl]
foreach name {SOURCES BLOCK_RESULTS LAYER_RC} {
  set $name [expr {[info exists ::env(MEASURE_$name)] ? $::env(MEASURE_$name) : ""}]
}
foreach path [concat $::env(MEASURE_DEF) $::env(MEASURE_LEFS) $::env(MEASURE_LIMITS) $::env(MEASURE_POWER) \
    $::env(PLATFORM_DIR)/setRC.tcl $SOURCES $BLOCK_RESULTS $LAYER_RC] {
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
# No timing libraries are read: with them loaded, the solver adds each cell's own Liberty power to
# the power charged below, which would count the power twice.
foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
read_def $::env(MEASURE_DEF)

# Sheet resistance of each layer, in ohm a square, and of each cut, in ohm, from the kit's wire
# figures per um at the layer's default width (the platform's RC script and ours for M8 and M9)
set tech [ord::get_db_tech]
proc set_layer_rc {args} {
  array set option $args
  if {[info exists option(-layer)] && [info exists option(-resistance)]} {
    set layer [$::tech findLayer $option(-layer)]
    $layer setResistance [expr {$option(-resistance) * 1e3 * [ord::dbu_to_microns [$layer getWidth]]}]
  } elseif {[info exists option(-via)] && [info exists option(-resistance)]} {
    [$::tech findLayer $option(-via)] setResistance [expr {$option(-resistance) * 1e3}]
  }
}
proc set_wire_rc {args} {}
source $::env(PLATFORM_DIR)/setRC.tcl
foreach script $LAYER_RC {
  source $script
}

# Power
# Every instance is charged what the level's sign-off power run gave it, at the typical corner and
# the workload's activity, so that both analyses draw the same currents. That run leaves out the
# kit memories' extra power from the limits (macro_mw), which is added here to their Liberty figure,
# and a partition at the top counts with the total of its own run.
set macro_extra {}
foreach {-> master milliwatts} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $limits] {
  dict set macro_extra $master [expr {$milliwatts * 1e-3}]
}
# The report names instances without the DEF's escapes
set db_names {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set db_names [string map {\\ {}} [$inst getName]] [$inst getName]
}
set handle [open $::env(MEASURE_POWER)]
gets $handle header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
  fail "power report $::env(MEASURE_POWER) not understood"
}
set charged 0
set macro_total 0.0
set cell_total 0.0
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set master [lindex $fields 1]
  set watts [lindex $fields end]
  if {[dict exists $macro_extra $master]} {
    set watts [expr {$watts + [dict get $macro_extra $master]}]
    set macro_total [expr {$macro_total + $watts}]
  } else {
    set cell_total [expr {$cell_total + $watts}]
  }
  if {![dict exists $db_names $name]} {
    close $handle
    fail "instance $name of the power report is not in $::env(MEASURE_DEF)"
  }
  psm::set_inst_power [[ord::get_db_block] findInst [dict get $db_names $name]] [sta::cmd_scene] $watts
  incr charged
}
close $handle
foreach block_result $BLOCK_RESULTS {
  set handle [open $block_result]
  set text [read $handle]
  close $handle
  if {![regexp -line {^power ([a-z_]+) ([0-9.e+-]+) W} $text -> block watts]} {
    fail "no power line in $block_result"
  }
  set copies 0
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] eq $block} {
      psm::set_inst_power $instance [sta::cmd_scene] $watts
      set macro_total [expr {$macro_total + $watts}]
      incr copies
    }
  }
  if {$copies == 0} {
    fail "no instance of $block in $::env(MEASURE_DEF)"
  }
}
if {$charged == 0} {
  fail "no instance charged from $::env(MEASURE_POWER)"
}
set basis "$charged instances from the sign-off power run"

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

# Drop per rail, against the typical corner's supply, at which the power is taken
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set output [open $::env(MEASURE_OUT) w]
puts $output [format "power %s %.6f W" $level [expr {$macro_total + $cell_total}]]
puts [format "ir drop %s: macros %.2f mW, cells %.2f mW, %s" $level [expr {$macro_total * 1e3}] \
  [expr {$cell_total * 1e3}] $basis]
set failed 0
foreach net {VDD VSS} {
  # A partition is fed over the whole of its supply pins, which are its top straps
  set options {-source_type FULL}
  if {$SOURCES ne ""} {
    if {![dict exists $feeds $net]} {
      fail "no feed points for $net in $SOURCES"
    }
    set vsrc [file rootname $::env(MEASURE_OUT)].$net.vsrc
    set handle [open $vsrc w]
    foreach point [dict get $feeds $net] {
      # Each point is a square as wide as the M9 strap that it lies on
      puts $handle "$point,$::geometry::m9_strap_width,[expr {$net eq "VDD" ? $supply : 0.0}]"
    }
    close $handle
    set options [list -vsrc $vsrc]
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
