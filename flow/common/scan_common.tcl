# Scan rules shared by the swap and the stitch

namespace eval ::scan {
  # Flops that stay off the chains: synchronizer first stages, the reset synchronizer and the
  # local reset registers, which clear asynchronously and have no scan twin
  variable exempt_patterns {*sync_q1* *u_reset*sync_q* *u_reset*rst_pipe_n* *rst_local_n*}

  proc exempt {name} {
    variable exempt_patterns
    foreach pattern $exempt_patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }

  proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 920 "[$block getName] has no port $name"
    }
    return [$bterm getNet]
  }

  proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
  }
}
