# Clock tree preparation: clock wire values and the macros' clock pins

# The platform estimates clock wires at the mean of all layers, far above the M5 that the
# tree's trunks take, which makes the tree deeper than it needs to be.
set_wire_rc -clock -layer M5

# Nets that clock registers
set block [ord::get_db_block]
set register_clock_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$master isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    dict set register_clock_nets [[$clock_pin getNet] getName] 1
  }
}

# Macro clock pins off the tree
# The tree builder gives macros a tree of their own and clocks them well ahead of the registers,
# which costs hold buffers on every SRAM input. We take their clock pins off here and hang them
# on the register tree once it is built.
set ::macro_clock_pins {}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  incr macro_count
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $register_clock_nets [$net getName]]} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
      continue
    }

    # A gated memory clock: the gate's own clock pin comes off instead
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {![$driver isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
        continue
      }
      set gate_clock [$gate findITerm CLK]
      set gate_net [$gate_clock getNet]
      if {$gate_net ne "NULL"} {
        lappend ::macro_clock_pins [list [$gate getName] CLK [$gate_net getName]]
        $gate_clock disconnect
      }
    }
  }
}
if {$macro_count > 0 && [llength $::macro_clock_pins] == 0} {
  utl::error FLW 950 "none of the $macro_count macros has a pin on a register clock net"
}
foreach entry $::macro_clock_pins {
  utl::info FLW 951 "clock tree: [join [lrange $entry 0 1] /] taken off [lindex $entry 2] until the tree stands"
}
