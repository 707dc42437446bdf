# Clock arrival at the port registers of a partition, or at the partitions' clock pins at the top,
# at one corner. Run one session per corner.

proc fail {message} {
  puts "FAIL clock skew $::level $::corner: $message"
  exit 1
}

foreach name {LEVEL DEF SPEF SDC CORNER LIBS LEFS} {
  if {![info exists ::env(MEASURE_$name)] || $::env(MEASURE_$name) eq ""} {
    puts "FAIL clock skew: MEASURE_$name is not set"
    exit 1
  }
}
set level $::env(MEASURE_LEVEL)
set corner $::env(MEASURE_CORNER)
foreach path [concat $::env(MEASURE_DEF) $::env(MEASURE_SPEF) $::env(MEASURE_SDC) $::env(MEASURE_LIBS) $::env(MEASURE_LEFS)] {
  if {![file isfile $path]} {
    fail "missing input file $path"
  }
}

# Design
foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
foreach library $::env(MEASURE_LIBS) {
  read_liberty $library
}
read_def $::env(MEASURE_DEF)

# Clock tree
# A tree has buffers between the port and every sink, so a port net that reaches a register or
# macro clock pin directly means there is no tree yet.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  fail "no clk port"
}
set direct_sinks 0
set tree_cells 0
foreach iterm [[$clock_port getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
    incr tree_cells
  } elseif {[$iterm isInputSignal]} {
    incr direct_sinks
  }
}
if {$tree_cells == 0 || $direct_sinks > 0} {
  fail "no clock tree yet: clk drives $direct_sinks sinks directly and $tree_cells tree buffers"
}

# Constraints and parasitics
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MEASURE_SPEF)
set period [expr {[get_property [get_clocks clk] period]}]

# Arrivals, midway between early and late, in ps
proc collect {ends kind side} {
  foreach path_end $ends {
    if {$kind eq "capture"} {
      set pin [$path_end pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set delay [$path_end target_clk_delay]
    } else {
      set start [[$path_end path] start_path]
      set pin [$start pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set delay [$start arrival]
    }
    set instance [get_full_name [$pin instance]]
    dict set ::arrival $instance $side [expr {$delay * 1e12}]
  }
}

set arrival {}
set count 100000
if {[llength [get_cells -filter "is_hierarchical == false && ref_name =~ wau_*"]] > 0} {
  # Unit top: the partitions' clock pins, seen through the setup checks of their input pins
  foreach partition [get_cells -filter "ref_name == wau_bank || ref_name == wau_query"] {
    set name [get_full_name $partition]
    foreach side {max min} {
      set ends [find_timing_paths -to [get_pins $name/* -filter "direction == input"] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        fail "no timed path into $name"
      }
      dict set arrival $name $side [expr {[[lindex $ends 0] target_clk_delay] * 1e12}]
    }
  }
  set what "partition clock pins"
} else {
  set inputs [lsearch -all -inline -not [lmap port [all_inputs] {get_full_name $port}] clk]
  foreach side {max min} {
    collect [find_timing_paths -from [get_ports $inputs] -path_delay $side -group_path_count $count \
      -endpoint_path_count 1 -unique_paths_to_endpoint] capture $side
    collect [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count $count \
      -endpoint_path_count 1 -unique_paths_to_endpoint] launch $side
  }
  set what "port registers"
}
if {[dict size $arrival] == 0} {
  fail "no $what found"
}

set values {}
dict for {instance sides} $arrival {
  set times [dict values $sides]
  lappend values [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set lowest [tcl::mathfunc::min {*}$values]
set highest [tcl::mathfunc::max {*}$values]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set spread [expr {$highest - $lowest}]

# Every register within 5% of the period or 30 ps of the mean, whichever is wider
set window [expr {max(0.05 * $period, 30.0)}]
set worst [expr {max($highest - $mean, $mean - $lowest)}]
puts [format "clock skew %s %s: %d %s, arrival min %.1f max %.1f mean %.1f spread %.1f ps" \
  $level $corner [llength $values] $what $lowest $highest $mean $spread]
set verdict [expr {$worst <= $window ? "PASS" : "FAIL"}]
puts [format "%s clock skew %s %s: farthest %.1f ps from the mean, window %.1f ps" $verdict $level $corner $worst $window]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
