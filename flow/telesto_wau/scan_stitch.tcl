# Scan stitch of the top's own flops by location after global placement, then the scan_en tree

source $::env(GEOMETRY_TCL)
source [file join [file dirname [info script]] scan_rules.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock
set flops_of [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![::scan::is_scan_flop $inst] || [::scan::exempt [$inst getName]]} {
    continue
  }
  set clock [::scan::clock_port $inst]
  if {![dict exists $flops_of $clock]} {
    utl::error FLW 7151 "[$inst getName] is clocked from '$clock', which has no top chain."
  }
  lassign [center $inst] x y
  dict lappend flops_of $clock [list $inst $x $y]
}

# Chain order
# The flops of a clock are cut into vertical slabs of equal count, west to east, one slab a
# chain. A chain runs north through the west half of its slab and back south through the east
# half, so that both ends lie near the scan ports in the south-west.
proc order_chains {flops chain_count} {
  set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
  if {$per_chain > $::scan::max_chain_length} {
    utl::error FLW 7152 "[llength $flops] flops in $chain_count chains exceed $::scan::max_chain_length a chain."
  }
  set flops [lsort -integer -index 1 $flops]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set slab [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {([llength $slab] + 1) / 2}]
    set north [lsort -integer -index 2 [lrange $slab 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $slab $half end]]
    lappend chains [concat $north $south]
  }
  return $chains
}

# Removes a net that nothing reads any more, with the cells that only drove it, and so on
# upstream. Returns the number of cells removed.
proc remove_dead {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
    lappend drivers [$iterm getInst]
  }
  set removed 0
  set inputs {}
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    incr removed [remove_dead $input]
  }
  return $removed
}

# Connections
# SDFH has only QN, so every stage inverts, as in the partitions' chains.
set removed 0
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance"
puts $chain_file "# Written by the top's scan stitch after global placement. Position 0 is next to scan_in."
puts $chain_file "# Every stage inverts: the flop at position p holds scan_in inverted p times."
puts $chain_file "# Chains 0 to 27 are the partitions' own and pass through the top as wires."
puts $chain_file "# Names are the placed netlist's escaped identifiers without the backslash."
# A clock's flops in channel c2 (station s2) get chains of their own, in proportion to their count,
# because a chain that turned from the column to c2 crossed two banks at their north end, where no
# channel runs, and overflowed global routing there.
proc chains_by_area {flops chain_count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $::geometry::region(c2) x0 y0 x1 y1
  set column {}
  set channel {}
  foreach flop $flops {
    if {[lindex $flop 1] >= $x0 * $dbu && [lindex $flop 1] <= $x1 * $dbu} {
      lappend channel $flop
    } else {
      lappend column $flop
    }
  }
  if {[llength $channel] == 0 || $chain_count < 2} {
    return [order_chains $flops $chain_count]
  }
  set channel_chains [expr {max(int(ceil(double([llength $channel]) / $::scan::max_chain_length)),
    int(round(double($chain_count) * [llength $channel] / [llength $flops])))}]
  return [concat [order_chains $column [expr {$chain_count - $channel_chains}]] \
    [order_chains $channel $channel_chains]]
}

foreach clock {clk pclk} {
  set ports $::scan::top_chains($clock)
  set chains [chains_by_area [dict get $flops_of $clock] [llength $ports]]
  foreach index $ports flops $chains {
    if {[llength $flops] == 0} {
      utl::error FLW 7153 "Chain $index has no flops."
    }
    set previous [::scan::port_net $block "scan_in\[$index\]"]
    set position 0
    foreach entry $flops {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${index}_$position"]
        $output connect $previous
      }
      puts $chain_file "$index $position [string map {\\ {}} [$inst getName]]"
      incr position
    }

    # The RTL ties scan_out low: the port moves to the last QN, and the tie goes
    set port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$port getNet]
    if {[llength [$previous getBTerms]]} {
      utl::error FLW 7154 "Chain $index ends on [$previous getName], which already drives a port."
    }
    $port connect $previous
    if {$tie_net ne "NULL"} {
      incr removed [remove_dead $tie_net]
    }
    utl::info FLW 7155 "Scan chain $index ($clock): $position flops."
  }
}
close $chain_file
utl::info FLW 7156 "Scan stitch: $removed tie and buffer cells removed."

# scan_en buffer tree
# Nets take a _net suffix, because a net and a cell of one name make the written netlist illegal.
# The loads are split in halves along the longer side of their box until a group has at most
# max_fanout pins. Each group gets a buffer at its centre, and the buffers are grouped again the
# same way until the port drives few enough of them.
set max_fanout 24
set buffer_master [$db findMaster "BUFx4_ASAP7_75t_[string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]"]

proc split_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [split_groups [lrange $sorted $half end] $limit]]
}

# Buffers that placement put on scan_en are taken out first, so that the tree follows the
# stitched placement. The partitions' scan_en pins are kept off the tree, because their own trees
# leave them the least time.
set scan_enable [::scan::port_net $block scan_en]
set loads {}
set partition_pins {}
set pending [list $scan_enable]
set old_buffers 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      incr old_buffers
      if {$output ne "NULL"} {
        lappend pending $output
      }
      continue
    }
    if {[string match INV* $master_name]} {
      utl::error FLW 7157 "[$inst getName] ($master_name) on scan_en is no plain buffer."
    }
    if {$net ne $scan_enable} {
      $iterm disconnect
      $iterm connect $scan_enable
    }
    if {[[$inst getMaster] isBlock]} {
      lappend partition_pins [$iterm getName]
      continue
    }
    lassign [center $inst] x y
    lappend loads [list $iterm $x $y]
  }
  if {$net ne $scan_enable} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 7158 "scan_en: $old_buffers buffers taken out, [llength $loads] loads on the tree,\
  partition pins [lsort $partition_pins] apart."

set level 0
set buffers 0
while {[llength $loads] > $max_fanout} {
  set next {}
  set group_index 0
  foreach group [split_groups $loads $max_fanout] {
    set name "scan_en_tree_${level}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set x [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr group_index
    incr buffers
  }
  foreach load $next {
    [lindex $load 0] connect $scan_enable
  }
  set loads $next
  incr level
}

# Partition branches
# Each partition's pin hangs on a branch of its own behind a small buffer at the port, which
# repair may neither remove nor resize, and the flops' tree hangs behind one root buffer. Repair
# otherwise hung the pins on the flops' tree or on one chain through all five partitions, and the
# port's driver saw every top-level load. Repair still adds repeaters along each branch.
set port_box [[$block findBTerm scan_en] getBBox]
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] scan_en_tree_root]
set root_net [odb::dbNet_create $block scan_en_tree_root_net]
foreach load $loads {
  set iterm [lindex $load 0]
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $scan_enable
[$root findITerm Y] connect $root_net
$root setLocation [$port_box xMax] [$port_box yMin]
$root setPlacementStatus PLACED
foreach pin_name $partition_pins {
  lassign [split $pin_name /] inst_name mterm_name
  set branch_buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] scan_en_$inst_name]
  set branch_net [odb::dbNet_create $block scan_en_${inst_name}_net]
  [$branch_buffer findITerm A] connect $scan_enable
  [$branch_buffer findITerm Y] connect $branch_net
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  $iterm disconnect
  $iterm connect $branch_net
  $branch_buffer setLocation [$port_box xMax] [$port_box yMin]
  $branch_buffer setPlacementStatus PLACED
  $branch_buffer setDoNotTouch 1
}
global_connect
utl::info FLW 7159 "scan_en tree: $buffers buffers in $level levels, and [llength $partition_pins] partition branches."
