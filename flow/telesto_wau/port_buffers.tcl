# Port buffers

# Each signal port gets one buffer beside it, fixed against removal and sizing, so that no port
# meets logic or a partition pin directly. The query partition's stream ports get theirs in the
# west strip, between the unit's edge and the partition's own pins. The clocks are left to the tree, test_mode never
# switches, scan_en has its own tree, and an input that nothing reads is left alone.

source $::env(GEOMETRY_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set skipped_ports {clk pclk test_mode scan_en}

set buffered 0
set held_legs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$name in $skipped_ports || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
      [llength [$net getITerms]] == 0} {
    continue
  }

  # A port that meets only buffers already keeps them. Timing-driven placement buffers the banks'
  # scan ports, which cross the whole unit, and a fixed buffer ahead of those cost bank 3's
  # scan_out 35 ps.
  set buffers_only 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffers_only 0
    }
  }
  if {$buffers_only} {
    continue
  }

  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
  if {[$bterm getIoType] eq "INPUT"} {
    set inserted [insert_buffer -net [$net getName] -buffer_cell [$buffer_master getName] \
      -location $location -buffer_name port_buffer -net_name port_net]
    set buffer [$block findInst [get_name $inserted]]
  } else {
    # An output port keeps its own net, which the buffer now drives alone. The driver and its
    # other loads move to a new net, because a netlist ties a net to the port of its name.
    set inner_net [odb::dbNet_create $block "port_net_out_$buffered"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_out_$buffered"]
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  if {$buffer eq "NULL"} {
    utl::error FLW 7181 "No buffer was put on port $name."
  }
  $buffer setDoNotTouch 1

  # The stream ports' legs between the buffer and the query partition's pin stay one short wire.
  # The partition takes the hold delay of its west inputs itself, and its west outputs keep over
  # 70 ps of hold slack at the fast corner; yet repair on early estimates put up to two hold
  # buffers on 59 of the output legs, 52 ps that the leg's 50 ps budget has no room for.
  if {[string match s_frame_* $name] || [string match m_result_* $name]} {
    foreach iterm [$buffer getITerms] {
      set leg [$iterm getNet]
      if {$leg eq "NULL" || [llength [$leg getBTerms]] > 0 || [$leg getSigType] ne "SIGNAL"} {
        continue
      }
      set reaches_query 0
      foreach other [$leg getITerms] {
        if {[[$other getInst] getName] eq "u_query"} {
          set reaches_query 1
        }
      }
      if {!$reaches_query} {
        utl::error FLW 7183 "Port $name: the leg [$leg getName] does not reach u_query."
      }
      $leg setDoNotTouch 1
      incr held_legs
    }
  }
  incr buffered
}
global_connect
utl::info FLW 7182 "$buffered ports buffered, $held_legs stream legs to the query partition held as single wires."
