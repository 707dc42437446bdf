# ECO 2 on the routed unit top: STATUS bit 4 (frame stall) and ID 0x5741_5503, in metal only
#
# No cell is added, removed, moved or resized. The change is mapped onto the spare clusters,
# each gate onto the nearest free spare of a kind that can serve it. The gates are written out
# by hand from register outputs and ports, so the patch does not depend on the names of repair
# buffers. Every net that is not touched is held as special wiring while the touched nets are
# routed on M2 to M6, and only the touched nets' wiring is taken into the ECO's DEF.

source $::env(SCRIPTS_DIR)/util.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set touched {}
set used {}
set report [open $::env(REPORTS_DIR)/eco_spares.txt w]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $inst_name/$pin is not connected"
  }
  return $net
}

proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "ECO: no port $port"
  }
  return [$bterm getNet]
}

# Output net of the one buffer that a port drives, and input net of the buffer that drives a port
proc port_buffer_out {port} {
  set iterms [[port_net $port] getITerms]
  if {[llength $iterms] != 1} {
    error "ECO: port $port does not drive exactly one buffer"
  }
  return [[[[lindex $iterms 0] getInst] findITerm Y] getNet]
}

proc port_buffer_in {port} {
  set iterms [[port_net $port] getITerms]
  if {[llength $iterms] != 1} {
    error "ECO: port $port is not driven by exactly one buffer"
  }
  return [[[[lindex $iterms 0] getInst] findITerm A] getNet]
}

proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  # Legs to the query partition and the spare ties are dont_touch; the ECO keeps the mark
  set keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $keep
  touch $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set n [llength $points]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# Spares by kind, and the spare kinds that can serve each function
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c[0-9]+)_(.*)$} [$inst getName] -> cluster kind] && $kind ne "tielo"} {
    dict lappend spares $kind $inst
  }
}
set serves {
  inv {inv_a inv_b}
  buf {buf}
  nand {nand2 aoi21}
  nor {nor2 aoi21}
  and {ao22}
  ao22 {ao22}
  aoi21 {aoi21}
  xor {xor2}
  flop {flop}
}

# Function inputs onto the pins of the spare kind; pins left out stay on the cluster's tie
proc pin_map {function kind inputs} {
  switch -- $function/$kind {
    nand/aoi21 { return [list A1 [lindex $inputs 0] A2 [lindex $inputs 1]] }
    nor/aoi21 { return [list A1 [lindex $inputs 0] A2 [lindex $inputs 0] B [lindex $inputs 1]] }
    and/ao22 { return [list A1 [lindex $inputs 0] A2 [lindex $inputs 1]] }
    inv/inv_a - inv/inv_b - buf/buf { return [list A [lindex $inputs 0]] }
    nand/nand2 - nor/nor2 - xor/xor2 { return [list A [lindex $inputs 0] B [lindex $inputs 1]] }
    aoi21/aoi21 { return [list A1 [lindex $inputs 0] A2 [lindex $inputs 1] B [lindex $inputs 2]] }
    ao22/ao22 {
      return [list A1 [lindex $inputs 0] A2 [lindex $inputs 1] B1 [lindex $inputs 2] B2 [lindex $inputs 3]]
    }
  }
  error "ECO: no pin map for $function on $kind"
}

# The nearest free spare that can serve a function, from a point in um. A spare of another kind
# than the function's own counts 6 um farther, so that it is taken only where it saves wire.
proc take_spare {function near} {
  lassign $near x y
  set best ""
  set penalty 0.0
  foreach kind [dict get $::serves $function] {
    foreach inst [dict get $::spares $kind] {
      if {[lsearch -exact $::used $inst] >= 0} {
        continue
      }
      lassign [center $inst] sx sy
      set distance [expr {hypot($sx - $x, $sy - $y)}]
      if {$best eq "" || $distance + $penalty < [lindex $best 3]} {
        set best [list $distance $inst $kind [expr {$distance + $penalty}]]
      }
    }
    set penalty 6.0
  }
  if {$best eq ""} {
    error "ECO: no free spare for $function"
  }
  lappend ::used [lindex $best 1]
  return [lrange $best 0 2]
}

# The gates of the change, as {name function inputs place}. Every output net (eco2_NAME) exists
# before the first spare is taken, and the spares are taken in the table's order, each the nearest
# free one to the point where its gate joins its logic, so the gates that bound timing come first.
set gate_place {}
proc gates {table} {
  foreach row $table {
    set name [lindex $row 0]
    if {[odb::dbNet_create $::block eco2_$name] eq "NULL"} {
      error "ECO: net eco2_$name exists already"
    }
  }
  foreach row $table {
    lassign $row name function inputs near
    set nets [lmap input $inputs {
      expr {[string match eco2_* $input] ? [$::block findNet $input] : $input}
    }]
    # A place of @NAME is the spare of an earlier gate of the table, the one that this gate drives
    if {[string match @* $near]} {
      set near [dict get $::gate_place [string range $near 1 end]]
    }
    lassign [take_spare $function $near] distance inst kind
    dict set ::gate_place $name [center $inst]
    foreach {pin net} [pin_map $function $kind $nets] {
      connect $inst $pin $net
    }
    connect $inst Y [$::block findNet eco2_$name]
    lassign [center $inst] sx sy
    puts $::report [format "%-26s %-6s %-22s %8.2f %8.2f %6.2f  %s" [$inst getName] $function \
      [[$inst getMaster] getName] $sx $sy $distance eco2_$name]
  }
}

proc flop {name near_inst} {
  lassign [take_spare flop [center [find_inst $near_inst]]] distance inst kind
  lassign [center $inst] sx sy
  puts $::report [format "%-26s %-6s %-22s %8.2f %8.2f %6.2f  %s" [$inst getName] flop \
    [[$inst getMaster] getName] $sx $sy $distance $name]
  return $inst
}

puts $report "# spare, function, cell, x, y (um), distance to its logic (um), output"

# Start registers (every flop has only an inverted output)
set apb u_apb
proc reg {name} { return "$::apb.$name" }
proc qn {name} { return [pin_net [reg $name] QN] }

for {set bit 0} {$bit < 12} {incr bit} {
  set addr_n($bit) [qn "hold_addr_q\\\[$bit\\\]\$_DFFE_PP_"]
}
set write_n [qn {hold_write_q$_DFFE_PP_}]
set armed_n [qn {armed_q$_DFFE_PP_}]
set req_n [qn {u_req_sync.sync_q2$_DFF_P_}]
set ack_n [qn {ack_q$_DFFE_PP_}]
set ack_sync_n [qn {u_ack_sync.sync_q2$_DFF_P_}]
set state0_n [qn "apb_state_q\\\[0\\\]\$_DFFE_PP_"]
set state1_n [qn "apb_state_q\\\[1\\\]\$_DFFE_PP_"]
set local_rst_n_n [qn {rst_local_n$_DFF_PN0_}]
set phase0_n [pin_net "u_ingest.phase_q\\\[0\\\]\$_DFF_P_" QN]
set phase1_n [pin_net "u_ingest.phase_q\\\[1\\\]\$_DFF_P_" QN]

# Stream legs at the query partition's west pins
set valid_leg [port_buffer_out s_frame_tvalid]
set ready_leg [port_buffer_in s_frame_tready]

# New registers on the spare flops nearest their neighbours
set stall_reg [reg {stall_q$_DFFE_PP_}]
set hold3_reg [reg "hold_wdata_q\\\[3\\\]\$_DFFE_PP_"]
set frame [flop u_apb.frame_stall_q $stall_reg]
set hold4 [flop "u_apb.hold_wdata_q\[4\]" $hold3_reg]
# Each new register's output carries the inverted value, like every flop's here, so its net is
# named for that (eco2_..._n) and not after the register, which would equate the two. The
# constraints and the sign-off configuration find the spare flops by these nets.
set frame_n [odb::dbNet_create $block eco2_frame_stall_n]
set hold4_n [odb::dbNet_create $block eco2_hold_wdata4_n]
connect $frame QN $frame_n
connect $hold4 QN $hold4_n
set frame_place [center $frame]
set hold4_place [center $hold4]

# Where the gates join their logic: the new flops, the read data flops, the address registers,
# the APB state register and the ingest's phase register
set phase_place [center [find_inst "u_ingest.phase_q\\\[1\\\]\$_DFF_P_"]]
set address_place [mean [lmap bit {0 1 3 5 6 7 8 9 10 11} {
  center [find_inst [reg "hold_addr_q\\\[$bit\\\]\$_DFFE_PP_"]]
}]]
set data0_place [center [find_inst [reg "core_rdata_q\\\[0\\\]\$_DFFE_PP_"]]]
set data4_place [center [find_inst [reg "core_rdata_q\\\[4\\\]\$_DFFE_PP_"]]]
set selected_place [mean [list $frame_place $data0_place $data4_place]]
set leg_place [mean [list [center [[lindex [[port_net s_frame_tvalid] getITerms] 0] getInst]] \
  [center [[lindex [[port_net s_frame_tready] getITerms] 0] getInst]]]]
set start_place [mean [list [center [find_inst [reg "apb_state_q\\\[0\\\]\$_DFFE_PP_"]]] $hold4_place]]

set data0_old [pin_net [reg "core_rdata_q\\\[0\\\]\$_DFFE_PP_"] D]
set data4_old [pin_net [reg "core_rdata_q\\\[4\\\]\$_DFFE_PP_"] D]
set pwdata4 [port_net {apb_pwdata[4]}]
set psel [port_buffer_out apb_psel]
set penable [port_buffer_out apb_penable]

# The flag's next state, rst_local_n & (stall | frame_stall_q & ~clear), comes from an AND-OR gate
# at the flop. The stall is query_active (phase 2 of the ingest) with s_frame_tvalid high and
# s_frame_tready low, and the clear a STATUS write with bit 4. s_frame_tvalid passes three gates,
# because its input delay leaves no hold margin at the flop for fewer. The query phase term crosses
# from the ingest's phase register to the legs (about 80 um) on a spare BUFx2 beside the register,
# since the NAND2xp5 that forms it gave 337 ps of slew at the far end (limit 320 ps). The ID read
# term is formed beside the AND-OR gate of read data bit 0 (@rdata0), whose spare lies far from its
# flop, since a NOR2xp33 near the flop gave 334 ps of slew at that gate.
# The access decode is a balanced tree of the address bits that must be zero, the access terms
# and one of bits 2 and 4 set, and each read data bit takes it in one AND-OR gate.
gates [list \
  [list frame_d ao22 [list eco2_set_term eco2_set_term eco2_frame_kept eco2_reset] $frame_place] \
  [list frame_kept aoi21 [list eco2_selected eco2_status_clear $frame_n] $frame_place] \
  [list selected nor [list eco2_group_c_n eco2_group_d_n] $selected_place] \
  [list group_c_n nand [list eco2_group_a eco2_group_b] $selected_place] \
  [list group_d_n nand [list eco2_group_x eco2_armed_req] $selected_place] \
  [list set_term nor [list eco2_waiting_n $ready_leg] $leg_place] \
  [list waiting_n nand [list $valid_leg eco2_query_reset] $leg_place] \
  [list query_reset nor [list eco2_query_far $local_rst_n_n] $leg_place] \
  [list reset inv [list $local_rst_n_n] $frame_place] \
  [list rdata4 ao22 [list eco2_selected eco2_status_read $data4_old $data4_old] $data4_place] \
  [list rdata0 ao22 [list eco2_selected eco2_id_read $data0_old $data0_old] $data0_place] \
  [list group_a nor [list eco2_pair_a_n eco2_pair_b_n] $address_place] \
  [list group_b nor [list eco2_pair_c_n eco2_pair_d_n] $address_place] \
  [list group_x nor [list eco2_pair_e_n eco2_pair_x_n] $address_place] \
  [list pair_a_n nand [list $addr_n(0) $addr_n(1)] $address_place] \
  [list pair_b_n nand [list $addr_n(3) $addr_n(5)] $address_place] \
  [list pair_c_n nand [list $addr_n(6) $addr_n(7)] $address_place] \
  [list pair_d_n nand [list $addr_n(8) $addr_n(9)] $address_place] \
  [list pair_e_n nand [list $addr_n(10) $addr_n(11)] $address_place] \
  [list pair_x_n nand [list $ack_n eco2_one_of] $address_place] \
  [list armed_req nor [list $armed_n $req_n] $address_place] \
  [list one_of xor [list $addr_n(2) $addr_n(4)] $address_place] \
  [list status_clear and [list eco2_address2 eco2_clear_bit] $frame_place] \
  [list clear_bit nor [list $write_n $hold4_n] $frame_place] \
  [list status_read and [list eco2_address2 eco2_frame_read] $data4_place] \
  [list frame_read nor [list $frame_n eco2_write] $data4_place] \
  [list id_read nor [list eco2_address2 eco2_write] @rdata0] \
  [list address2 inv [list $addr_n(2)] $selected_place] \
  [list write inv [list $write_n] $selected_place] \
  [list query_n nand [list eco2_phase1 $phase0_n] $phase_place] \
  [list query_far buf [list eco2_query_n] $phase_place] \
  [list phase1 inv [list $phase1_n] $phase_place] \
  [list hold_wdata4_d ao22 [list eco2_start eco2_pwdata4 eco2_start_n eco2_hold_wdata4] $hold4_place] \
  [list start nor [list eco2_request_n eco2_idle_n] $start_place] \
  [list start_n inv [list eco2_start] $hold4_place] \
  [list hold_wdata4 inv [list $hold4_n] $hold4_place] \
  [list request_n nand [list eco2_request $ack_sync_n] $start_place] \
  [list idle_n nand [list $state0_n $state1_n] $start_place] \
  [list request and [list $psel $penable] $start_place] \
  [list pwdata4 buf [list $pwdata4] $hold4_place] \
]
foreach {flop net} [list $frame eco2_frame_d $hold4 eco2_hold_wdata4_d] {
  connect $flop D [$block findNet $net]
}
foreach {bit net} {0 eco2_rdata0 4 eco2_rdata4} {
  connect [find_inst [reg "core_rdata_q\\\[$bit\\\]\$_DFFE_PP_"]] D [$block findNet $net]
}

# Clocks and scan enables of the neighbouring registers
proc like {new old} {
  foreach pin {CLK SE} {
    connect $new $pin [pin_net $old $pin]
  }
}
like $frame $stall_reg
like $hold4 $hold3_reg

# Each new flop goes into a chain right after its neighbour: clk chain 28 after stall_q, pclk
# chain 36 after hold_wdata_q[3]. The link to the next flop can pass buffers from repair, so the
# new flop takes over the link where it leaves the neighbour's output, and the link's own nets and
# wiring stay as they are.
set chain_file [open $::env(ECO_CHAINS)]
set chain_order {}
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position name
  dict lappend chain_order $chain [list $position [string map {[ \\[ ] \\]} $name]]
}
close $chain_file

proc chain_after {new previous} {
  set next ""
  dict for {chain flops} $::chain_order {
    set names [lmap flop [lsort -integer -index 0 $flops] {lindex $flop 1}]
    set index [lsearch -exact $names $previous]
    if {$index >= 0} {
      set next [lindex $names [expr {$index + 1}]]
      break
    }
  }
  if {$next eq ""} {
    error "ECO: $previous has no next flop in the chain file"
  }
  set previous_out [pin_net $previous QN]
  set link [[find_inst $next] findITerm SI]
  for {set step 0} {[$link getNet] ne $previous_out} {incr step} {
    set driver ""
    foreach iterm [[$link getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $step > 8 || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      error "ECO: the scan link from $previous to $next is not a chain of buffers"
    }
    set input [$driver findITerm A]
    set link $input
  }
  connect [$link getInst] [[$link getMTerm] getName] [[$new findITerm QN] getNet]
  connect $new SI $previous_out
  puts $::chains "$previous [$new getName]"
}
set chains [open $::env(RESULTS_DIR)/eco_chains.txt w]
chain_after $frame $stall_reg
chain_after $hold4 $hold3_reg
close $chains
close $report

# The spares left near the APB slave: every free spare within 40 um of its address registers
set left [open $::env(REPORTS_DIR)/eco_spares_left.txt w]
puts $left "# spares left within 40 um of the APB slave's address registers, at ([format {%.2f, %.2f} {*}$address_place]) um"
puts $left "# spare, cell, x, y (um), distance (um)"
set rows {}
dict for {kind insts} $spares {
  foreach inst $insts {
    if {[lsearch -exact $used $inst] >= 0} {
      continue
    }
    lassign [center $inst] sx sy
    set distance [expr {hypot($sx - [lindex $address_place 0], $sy - [lindex $address_place 1])}]
    if {$distance <= 40.0} {
      lappend rows [list $distance [format "%-26s %-22s %8.2f %8.2f %6.2f" [$inst getName] \
        [[$inst getMaster] getName] $sx $sy $distance]]
    }
  }
}
foreach row [lsort -real -index 0 $rows] {
  puts $left [lindex $row 1]
}
close $left

# Every spare output that the ECO drives must be a used spare, and no start cell is touched
foreach net $touched {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match eco2_* [$net getName]] &&
        [lsearch -exact $used [$iterm getInst]] < 0} {
      error "ECO: [$net getName] is driven by [[$iterm getInst] getName], not a spare"
    }
  }
}
puts "ECO: [llength $used] spares used, [llength $touched] nets with changed pins"

set names [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach net $touched {
  puts $names [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $names

# Every other routed net becomes special wiring of its own shapes, which the routers leave alone
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO: $held nets held as special wiring"

# Route the touched nets below the chip's network tracks on M7
set top_layer M6
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $::env(MIN_CLK_ROUTING_LAYER)-$top_layer
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -verbose

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $top_layer {*}$route_args -verbose 1

set unrouted 0
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "ECO: [$net getName] is not routed"
    incr unrouted
  }
}
if {$unrouted} {
  error "ECO: $unrouted touched nets are not routed"
}

set figures [open $::env(REPORTS_DIR)/eco_figures.txt w]
puts $figures "spares_used [llength $used]"
puts $figures "nets_rerouted [llength $touched]"
puts $figures "nets_held $held"
close $figures

write_def $::env(RESULTS_DIR)/6_0_eco_routed.def
