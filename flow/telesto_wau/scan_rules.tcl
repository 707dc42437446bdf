# Scan rules of the unit top

source [file join [file dirname [info script]] .. common scan_common.tcl]

namespace eval ::scan {
  # The top's other asynchronous flops stay off the chains too: the presetn synchronizer, the
  # core-up flag's synchronizer and its capture flop. They have no scan twin.
  lappend exempt_patterns *u_apb*preset_sync_q* *u_apb*u_core_up_sync*sync_q* *u_apb*core_up_capture*

  # Top chains by clock, as scan port indexes
  variable top_chains
  array set top_chains {
    clk  {28 29 30 31 32 33 34 35}
    pclk {36}
  }
  variable max_chain_length 500

  # Port that clocks a flop, through clock gates, buffers and inverters
  proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        return ""
      }
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$source findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$source findITerm A] getNet]
      } else {
        return ""
      }
    }
    return ""
  }
}
