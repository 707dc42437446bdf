# Scan chains ordered by clock leaf once the tree stands
#
# The stitch after global placement orders each chain by location, before any leaf exists, and
# a link between flops on two leaves then sees their skew: those links took nearly all of the
# scan links' hold buffers. Each chain keeps its flops and its ports, and its flops are regrouped
# so that the flops of one leaf follow each other, the leaves in the order in which the chain
# first met them and the flops of a leaf in their old order. The port buffers stay where they are,
# and the chain file is written anew.

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]

# Cells that placement's repair may put on a link: buffers, delay cells, and inverters, which it
# inserts in pairs to take a link's SI load off a critical QN net
proc leaf_buffer_like {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|HB|INV)} $master] && [$inst findITerm A] ne "NULL"}]
}

proc leaf_inverts {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# SI pins that a net reaches through such cells. An SI pin behind an odd number of inverters would
# break the chain file's inversion count, so it stops the stage.
proc leaf_si_loads {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[::scan::is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      if {$inversions % 2} {
        utl::error FLW 7315 "scan link into [$inst getName] runs through an odd number of inverters"
      }
      lappend found $inst
    } elseif {[leaf_buffer_like $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[leaf_si_loads [[$inst findITerm Y] getNet] \
        [expr {$inversions + [leaf_inverts $inst]}]]
    }
  }
  return $found
}

# Buffers left without loads once their SI pins have moved
proc leaf_remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "NULL" || ![leaf_buffer_like $driver]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return [expr {1 + [leaf_remove_dead $input]}]
}

# The pin that takes a chain's last QN towards scan_out: the port itself, or the input of the
# first of the buffers in front of it
proc leaf_tail {block chain last_net} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set tail $port
  set inversions 0
  while {$net ne $last_net} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![leaf_buffer_like $driver]} {
      utl::error FLW 7313 "scan chain $chain: scan_out is not reached from its last flop through buffers"
    }
    incr inversions [leaf_inverts $driver]
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }
  if {$inversions % 2} {
    utl::error FLW 7315 "scan chain $chain: an odd number of inverters stands before scan_out"
  }
  return $tail
}

# Chains as stitched, traced from each scan_in port. A port whose chain runs through a partition
# reaches no flop of this level and is left alone.
set chains {}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  set net [::scan::port_net $block "scan_in\[$chain_count\]"]
  set chain {}
  while {1} {
    set next [leaf_si_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      utl::error FLW 7311 "scan chain $chain_count forks at [$net getName]"
    }
    set inst [lindex $next 0]
    if {[lsearch -exact $chain $inst] >= 0} {
      utl::error FLW 7312 "scan chain $chain_count loops at [$inst getName]"
    }
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $chain]} {
    lappend chains [list $chain_count $chain [leaf_tail $block $chain_count $net]]
  }
  incr chain_count
}

# Regroup by leaf and connect again
set removed 0
set cross_before 0
set cross_after 0
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance"
puts $chain_file "# Written after the clock tree, with each chain's flops grouped by clock leaf. Position 0 is next to scan_in."
puts $chain_file "# Every stage inverts: the flop at position p holds scan_in inverted p times."
puts $chain_file "# Names are the placed netlist's escaped identifiers without the backslash."
foreach entry $chains {
  lassign $entry chain flops tail
  set groups [dict create]
  set last_leaf ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$last_leaf ne "" && $leaf ne $last_leaf} {
      incr cross_before
    }
    set last_leaf $leaf
    dict lappend groups $leaf $inst
  }
  set order [concat {*}[dict values $groups]]
  incr cross_after [expr {[dict size $groups] - 1}]

  set head [[[lindex $flops 0] findITerm SI] getNet]
  set old_nets {}
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  # The top's port buffers are dont_touch, which also holds their pins
  set held [expr {[string match *dbITerm* $tail] && [[$tail getInst] isDoNotTouch]}]
  if {$held} {
    [$tail getInst] setDoNotTouch 0
  }
  $tail disconnect

  set previous $head
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  $tail connect $previous
  if {$held} {
    [$tail getInst] setDoNotTouch 1
  }
  foreach net [lsort -unique $old_nets] {
    if {$net eq $head} {
      continue
    }
    incr removed [leaf_remove_dead $net]
  }
}
close $chain_file
utl::info FLW 7314 "scan leaf order: [llength $chains] chains, links between leaves $cross_before before and $cross_after after, $removed link buffers removed"
