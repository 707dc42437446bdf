# Scan stitch by location after global placement, then the scan_en buffer tree

source [file join [file dirname [info script]] scan_common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set max_chain_length 500

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains and flops
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  utl::error FLW 930 "[$block getName] has no scan_in ports"
}
set flops {}
foreach inst [$block getInsts] {
  if {[::scan::is_scan_flop $inst] && ![::scan::exempt [$inst getName]]} {
    lassign [center $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
set per_chain [expr {int(ceil(double($flop_count) / $chain_count))}]
if {$per_chain > $max_chain_length} {
  utl::error FLW 931 "$flop_count flops in $chain_count chains exceed $max_chain_length a chain"
}

# Chain order
# The flops are cut into vertical slabs of equal count, west to east, one slab a chain.
# A chain runs north through the west half of its slab and back south through the east
# half, so that both of its ends lie near the scan pins on the south edge.
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set slab [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {([llength $slab] + 1) / 2}]
  set north [lsort -integer -index 2 [lrange $slab 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $slab $half end]]
  lappend chains [concat $north $south]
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
# SDFH has only QN, so each stage passes on the complement of what it holds. The chain
# file records the order, and the shift test accounts for one inversion a stage.
set removed 0
set port_buffer_master [$db findMaster "BUFx2_ASAP7_75t_[string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]"]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance"
puts $chain_file "# Written by the scan stitch after global placement. Position 0 is next to scan_in."
puts $chain_file "# Every stage inverts: the flop at position p holds scan_in inverted p times."
puts $chain_file "# Names are the placed netlist's escaped identifiers without the backslash."
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [::scan::port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach entry [lindex $chains $chain] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$position"]
      $output connect $previous
    }
    puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  # The RTL ties scan_out low: the tie with its port buffer goes, and a new port buffer takes
  # the last QN
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  if {[llength [$previous getBTerms]]} {
    utl::error FLW 932 "chain $chain ends on [$previous getName], which already drives a port"
  }
  $port disconnect
  if {$tie_net ne "NULL"} {
    incr removed [remove_dead $tie_net]
  }
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  [$port_buffer findITerm A] connect $previous
  [$port_buffer findITerm Y] connect $port_net
  $port connect $port_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $port_buffer setLocation [$pin_box xMin] [$pin_box yMax]
  $port_buffer setPlacementStatus PLACED
}
close $chain_file
utl::info FLW 933 "scan stitch: $flop_count flops in $chain_count chains of up to $per_chain, $removed tie and buffer cells removed"

# scan_en buffer tree
# The loads are split in halves along the longer side of their box until a group has at
# most max_fanout pins. Each group gets a buffer at its centre, and the buffers are grouped
# again the same way until the port drives few enough of them.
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

# Buffers and inverter pairs that placement put on scan_en are taken out first, so that
# the tree below is the only one and follows the stitched placement. A load behind an odd
# number of inverters would need the complement, which the tree cannot give.
set scan_enable [::scan::port_net $block scan_en]
set loads {}
set pending [list [list $scan_enable 0]]
set old_buffers 0
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    set repeater [expr {$cell ni {"" NULL} && ([$cell is_buffer] || [$cell is_inverter])}]
    if {$repeater} {
      set output NULL
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr old_buffers
      if {$output ne "NULL"} {
        lappend pending [list $output [expr {$inverted ^ [$cell is_inverter]}]]
      }
      continue
    }
    if {$inverted} {
      utl::error FLW 936 "[$inst getName] ([[$inst getMaster] getName]) reads scan_en inverted"
    }
    if {$net ne $scan_enable} {
      $iterm disconnect
      $iterm connect $scan_enable
    }
    lassign [center $inst] x y
    lappend loads [list $iterm $x $y]
  }
  if {$net ne $scan_enable} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 935 "scan_en: $old_buffers buffers taken out, [llength $loads] loads"

set level 0
set buffers 0
while {[llength $loads] > $max_fanout} {
  set next {}
  set group_index 0
  foreach group [split_groups $loads $max_fanout] {
    # A buffer and its net must not share a name, or the written netlist can't be read back
    set name "scan_en_tree_${level}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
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
    set input [$buffer findITerm A]
    lappend next [list $input $x $y]
    incr group_index
    incr buffers
  }
  foreach load $next {
    [lindex $load 0] connect $scan_enable
  }
  set loads $next
  incr level
}
global_connect
utl::info FLW 934 "scan_en tree: $buffers buffers in $level levels"
