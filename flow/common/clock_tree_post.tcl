# After the tree: macro clock pins onto the register tree, constraints read again, repair

set block [ord::get_db_block]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# True when the net lies behind a clock gate, followed up through the tree's buffers
proc behind_gate {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net $input
  }
}

# Memory clock pin behind a gate
proc gated_memory_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  utl::error FLW 957 "gate [$gate getName] clocks no memory"
}

# Median clock arrival at the registers
proc register_median {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && $value > -1e6 && $value < 1e6} {
      lappend arrivals $value
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 958 "no register clock pin has an arrival"
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# A buffer of the tree's leaf master beside a tree buffer, from the tap net to the gate's clock pin
proc tap_gate {gate clock_pin tap beside master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation {*}[$beside getLocation]
  $buffer setPlacementStatus PLACED
  return [list $buffer $net]
}

# Leaf nets of the free-running register tree, with the place of their driver. The spare flops'
# clock pins sit on tie nets, which are no leaves.
set leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] eq "BLOCK" ||
      [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set clocks_registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && [$master getType] ne "BLOCK"
        && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      set clocks_registers 1
      break
    }
  }
  if {$clocks_registers && ![behind_gate $net]} {
    lappend leaves [list $net {*}[center [[$driver getInst] getBBox]]]
  }
}

# Macro clock pins onto the register tree
# Each macro gets a buffer of its own beside the leaf buffer nearest its clock pin, fed from
# the same net, so that it is clocked with the registers. Hung on the leaf itself, the macro's
# 25 fF pin slowed the clock edge at that leaf's registers past the slew limit, and a buffer at
# the macro stretched the net above the leaf instead.
set_propagated_clock [all_clocks]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name old_net
  if {[llength $leaves] == 0} {
    utl::error FLW 952 "no leaf of the register tree to clock $inst_name"
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [center [$iterm getBBox]] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[net_driver $best] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]

  # A memory clock gate stays beside its macro. Its own buffer taps either the leaf's parent
  # (placed beside the leaf buffer) or the net above it (beside the parent buffer), whichever
  # brings the memory's clock closer to the registers' median arrival, because the gate and the
  # wire to it take about as long as one to two tree buffers. The buffer keeps that wire off the
  # tree's upper nets.
  set gate [$iterm getInst]
  if {[string match ICG* [[$gate getMaster] getName]]} {
    set memory_pin [gated_memory_pin $gate]
    set candidates [list $parent $leaf_buffer]
    set parent_driver [net_driver $parent]
    if {$parent_driver ne "NULL" && [[$parent_driver getInst] findITerm A] ne "NULL"} {
      lappend candidates [[[$parent_driver getInst] findITerm A] getNet] [$parent_driver getInst]
    }
    set median [register_median]
    set best ""
    foreach {tap beside} $candidates {
      lassign [tap_gate $gate $iterm $tap $beside [$leaf_buffer getMaster] "memory_clock_tap_$index"] buffer net
      estimate_parasitics -placement
      set offset [expr {[get_property $memory_pin arrival_max_rise] - $median}]
      utl::info FLW 956 [format "clock tree: %s from %s would arrive %+.1f ps from the registers' median" \
        $inst_name [$tap getName] [expr {$offset * [sta::time_ui_sta 1.0] * 1e12}]]
      if {$best eq "" || abs($offset) < abs($best_offset)} {
        set best [list $tap $beside]
        set best_offset $offset
      }
      $iterm disconnect
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    lassign $best tap beside
    tap_gate $gate $iterm $tap $beside [$leaf_buffer getMaster] "memory_clock_tap_$index"
    utl::info FLW 954 [format "clock tree: gate %s/%s on its own buffer from %s, %+.1f ps from the registers' median" \
      $inst_name $pin_name [$tap getName] [expr {$best_offset * [sta::time_ui_sta 1.0] * 1e12}]]
    incr index
    continue
  }

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 953 [format "clock tree: %s/%s on its own buffer from %s" $inst_name $pin_name [$parent getName]]
  incr index
}
global_connect

# Chains by clock leaf
if {[info exists ::env(SCAN_LEAF_ORDER)]} {
  source [file join [file dirname [info script]] scan_leaf_order.tcl]
}

# Constraints against the built tree
# The input and output delays take the register nearest the mean clock arrival as reference
# pin, which exists only now.
set ::clock_tree_built 1
uplevel #0 [list source $::env(CONSTRAINTS_SDC)]
set_propagated_clock [all_clocks]

# Repair and legalize
# Every SRAM input asks for 50 ps of hold, which takes several buffers a pin at the fast corner,
# so hold repair may add more buffers than its default share of the cells.
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 50
# Slack beyond the margins goes back for area and leakage: smaller cells and higher Vt
if {[info exists ::env(RECOVER_AREA_PERCENT)]} {
  repair_timing -recover_power $::env(RECOVER_AREA_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Port buffers that repair took out
# Repair can remove the buffer behind an input port or in front of an output port. Each port
# that meets logic directly gets a buffer of its own again, placed at the port.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set direct {}
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend direct $iterm
    }
  }
  if {[llength $direct] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$port_buffers"]
  set inner [odb::dbNet_create $block "port_buffer_net_$port_buffers"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 955 "port buffer: [$bterm getName] had none after repair"
  incr port_buffers
}
if {$port_buffers > 0} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}
