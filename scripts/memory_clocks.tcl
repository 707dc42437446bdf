# Gated memory clocks of one partition at one corner: the clock arrival at each memory clock pin
# against the registers', the timing of each memory clock gate's enable, and hold at the memory inputs

proc fail {message} {
  puts "FAIL memory clocks: $message"
  exit 1
}

foreach name {LEVEL CORNER SDC LIBS NETLIST SPEF MAX_OFFSET_PS MIN_SETUP_PS MIN_HOLD_PS} {
  if {![info exists ::env(MEMCLK_$name)] || $::env(MEMCLK_$name) eq ""} {
    fail "MEMCLK_$name is not set"
  }
}
set level $::env(MEMCLK_LEVEL)
set corner $::env(MEMCLK_CORNER)
set max_offset $::env(MEMCLK_MAX_OFFSET_PS)
set min_setup $::env(MEMCLK_MIN_SETUP_PS)
set min_hold $::env(MEMCLK_MIN_HOLD_PS)
foreach path [concat $::env(MEMCLK_SDC) $::env(MEMCLK_LIBS) $::env(MEMCLK_NETLIST) $::env(MEMCLK_SPEF)] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}

foreach library $::env(MEMCLK_LIBS) {
  read_liberty $library
}
read_verilog $::env(MEMCLK_NETLIST)
link_design $level

# Sources of each clock gate's test enable, traced before the constraints hold scan_en constant.
# The memories' gates must take it from scan_en alone, so that the memories are clocked in shift.
set test_sources {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set sources {}
  foreach source [get_fanin -to [get_pins [get_full_name $gate]/SE] -startpoints_only] {
    lappend sources [get_full_name $source]
  }
  dict set test_sources [get_full_name $gate] [lsort $sources]
}
set ::clock_tree_built 1
read_sdc $::env(MEMCLK_SDC)
set_propagated_clock [all_clocks]
# The kit memories have a typical view only, so they get the 10% derate of such cells at both corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
read_spef $::env(MEMCLK_SPEF)

# Median clock arrival at the registers
set register_arrivals {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $pin] == 0} {
    continue
  }
  set value [get_property $pin arrival_max_rise]
  if {$value ne "" && $value < 1e6 && $value > -1e6} {
    lappend register_arrivals $value
  }
}
if {[llength $register_arrivals] == 0} {
  fail "no register clock pin has an arrival"
}
set register_arrivals [lsort -real $register_arrivals]
set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
puts [format "registers: %d clock pins, arrival median %.1f ps, range %.1f to %.1f ps" \
  [llength $register_arrivals] $median [lindex $register_arrivals 0] [lindex $register_arrivals end]]

# Memory clock pins, the gate in front of each, and the memories' other inputs
set failures 0
set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
if {[llength $memories] == 0} {
  fail "no kit memory in $level"
}
set worst_input_hold ""
foreach memory $memories {
  set name [get_full_name $memory]
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    set pin_name [get_property $pin lib_pin_name]
    if {![string match *clk $pin_name]} {
      set hold [get_property $pin slack_min]
      if {$hold ne "" && $hold < 1e6 && ($worst_input_hold eq "" || $hold < $worst_input_hold)} {
        set worst_input_hold $hold
        set worst_input_pin "$name/$pin_name"
      }
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set offset [expr {$arrival - $median}]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      fail "$name/$pin_name has no single driver"
    }
    set gate [get_cells -of_objects $driver]
    set gate_master [get_property $gate ref_name]
    if {![string match ICG* $gate_master]} {
      puts [format "%s/%s: arrival %.1f ps (%+.1f against the registers), slew %.1f ps" $name $pin_name $arrival $offset $slew]
      puts [format "FAIL memory clocks: %s/%s is driven by %s, no clock gate" $name $pin_name $gate_master]
      incr failures
      continue
    }
    if {[dict get $test_sources [get_full_name $gate]] ne [list scan_en]} {
      puts [format "FAIL memory clocks: test enable of %s comes from {%s}, not scan_en" [get_full_name $gate] \
        [dict get $test_sources [get_full_name $gate]]]
      incr failures
      continue
    }
    set enable [get_pins [get_full_name $gate]/ENA]
    set setup [get_property $enable slack_max]
    set hold [get_property $enable slack_min]
    puts [format "%s/%s: gate %s (%s), test enable from scan_en, arrival %.1f ps (%+.1f against the registers), slew %.1f ps, enable setup %.1f ps, hold %.1f ps" \
      $name $pin_name [get_full_name $gate] $gate_master $arrival $offset $slew $setup $hold]
    if {abs($offset) > $max_offset} {
      puts [format "FAIL memory clocks: %s/%s arrives %+.1f ps from the registers' median, more than %s ps" \
        $name $pin_name $offset $max_offset]
      incr failures
    }
    if {$corner eq "slow" && $setup < $min_setup} {
      puts [format "FAIL memory clocks: enable setup of %s is %.1f ps, below %s ps" [get_full_name $gate] $setup $min_setup]
      incr failures
    }
    if {$hold < $min_hold} {
      puts [format "FAIL memory clocks: enable hold of %s is %.1f ps, below %s ps" [get_full_name $gate] $hold $min_hold]
      incr failures
    }
  }
}
if {$worst_input_hold eq ""} {
  fail "no memory input has a hold check"
}
puts [format "memory inputs: worst hold %.1f ps at %s" $worst_input_hold $worst_input_pin]
if {$worst_input_hold < $min_hold} {
  puts [format "FAIL memory clocks: memory input hold %.1f ps, below %s ps" $worst_input_hold $min_hold]
  incr failures
}
if {$failures > 0} {
  puts "FAIL memory clocks $level $corner: $failures"
  exit 1
}
puts "PASS memory clocks $level $corner"
