# ECO 1 on the routed unit top: STATUS bit 3 (result stall) and ID 0x5741_5502
#
# The new gates are written out by hand from the registers' outputs, so that the patch does not
# depend on the names of repair buffers. Every start cell stays where it is: only the new cells
# are legalized, the nets whose pins changed are routed again, and the fill is placed back.

# Port budgets count from the clock's mean arrival, so the constraints are read as on a built tree
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set touched {}
set added {}

# Fill comes out first, and the global router follows every change from here on
set fill_before {}
foreach inst [$block getInsts] {
    dict set fill_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
remove_fillers
foreach inst [$block getInsts] {
    dict unset fill_before [$inst getName]
}
puts "ECO: [dict size $fill_before] fill cells taken out"
global_route -start_incremental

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

# Output net of the one buffer that a port drives
proc port_buffer_out {port} {
    set iterms [[port_net $port] getITerms]
    if {[llength $iterms] != 1} {
        error "ECO: port $port does not drive exactly one buffer"
    }
    return [[[[lindex $iterms 0] getInst] findITerm Y] getNet]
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
    # Legs to the query partition are dont_touch; the ECO joins them and keeps the mark
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "ECO: net $name exists already"
    }
    return $net
}

# A new cell beside a reference point (um); its output gets a net of the same name
proc cell {name master near inputs {output Y}} {
    set m [$::db findMaster $master]
    if {$m eq "NULL"} {
        error "ECO: no master $master"
    }
    set inst [odb::dbInst_create $::block $m $name]
    if {$inst eq "NULL"} {
        error "ECO: instance $name exists already"
    }
    lassign $near x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    foreach {pin net} $inputs {
        connect $inst $pin $net
    }
    lappend ::added $inst
    if {$output ne ""} {
        set out [new_net [string map {\\ {}} $name]_out]
        connect $inst $output $out
        return $out
    }
    return $inst
}

proc location {inst_name} {
    lassign [[find_inst $inst_name] getLocation] x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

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

set apb_corner [location [reg "core_rdata_q\\\[3\\\]\$_DFFE_PP_"]]
set hold_place [location [reg "hold_wdata_q\\\[2\\\]\$_DFFE_PP_"]]

# Stream legs at the query partition's west pins
set valid_leg [pin_net [[[lindex [[port_net m_result_tvalid] getITerms] 0] getInst] getName] A]
set ready_leg [port_buffer_out m_result_tready]
set leg_place [location [[[lindex [[port_net m_result_tready] getITerms] 0] getInst] getName]]

# New registers, scan flops like every other
set flop SDFHx1_ASAP7_75t_R
set stall [cell "u_apb.stall_q\$_DFFE_PP_" $flop $apb_corner {} ""]
set hold3 [cell "u_apb.hold_wdata_q\\\[3\\\]\$_DFFE_PP_" $flop $hold_place {} ""]
set stall_n [new_net eco1_stall_n]
set hold3_n [new_net eco1_hold_wdata3_n]
connect $stall QN $stall_n
connect $hold3 QN $hold3_n

# Core-side access, as the APB slave decodes it
set ack [cell eco1_ack INVx1_ASAP7_75t_R $apb_corner [list A $ack_n]]
set access [cell eco1_access NOR3x1_ASAP7_75t_R $apb_corner [list A $armed_n B $req_n C $ack]]

# Address 0x004 (STATUS) and 0x010 (ID): bits other than 2 and 4 are zero
set zero_low [cell eco1_zero_low AND5x1_ASAP7_75t_R $apb_corner \
    [list A $addr_n(0) B $addr_n(1) C $addr_n(3) D $addr_n(5) E $addr_n(6)]]
set zero_high [cell eco1_zero_high AND5x1_ASAP7_75t_R $apb_corner \
    [list A $addr_n(7) B $addr_n(8) C $addr_n(9) D $addr_n(10) E $addr_n(11)]]
set zero [cell eco1_zero AND2x2_ASAP7_75t_R $apb_corner [list A $zero_low B $zero_high]]
set addr2 [cell eco1_addr2 INVx1_ASAP7_75t_R $apb_corner [list A $addr_n(2)]]
set addr4 [cell eco1_addr4 INVx1_ASAP7_75t_R $apb_corner [list A $addr_n(4)]]
set write [cell eco1_write INVx1_ASAP7_75t_R $apb_corner [list A $write_n]]

# ID reads
set id_read [cell eco1_id_read AND5x1_ASAP7_75t_R $apb_corner \
    [list A $access B $zero C $addr_n(2) D $addr4 E $write_n]]
set id_read_n [cell eco1_id_read_n INVx1_ASAP7_75t_R $apb_corner [list A $id_read]]

# STATUS reads and writes
set stall_q [cell eco1_stall INVx1_ASAP7_75t_R $apb_corner [list A $stall_n]]
set status_read [cell eco1_status_read AND5x1_ASAP7_75t_R $apb_corner \
    [list A $access B $zero C $addr2 D $addr_n(4) E $write_n]]
set stall_read [cell eco1_stall_read AND2x2_ASAP7_75t_R $apb_corner [list A $status_read B $stall_q]]
set status_write [cell eco1_status_write AND5x1_ASAP7_75t_R $apb_corner \
    [list A $access B $zero C $addr2 D $addr_n(4) E $write]]
set hold3_q [cell eco1_hold_wdata3 INVx1_ASAP7_75t_R $hold_place [list A $hold3_n]]
set keep [cell eco1_stall_keep NAND2x1_ASAP7_75t_R $apb_corner [list A $status_write B $hold3_q]]

# Result stall, sampled on the legs beside the port buffers
set ready_n [cell eco1_ready_n INVx1_ASAP7_75t_R $leg_place [list A $ready_leg]]
set stalled [cell eco1_stalled AND2x2_ASAP7_75t_R $leg_place [list A $valid_leg B $ready_n]]

# Sticky bit: set by a stall, cleared by a STATUS write with bit 3, cleared by the core reset
set hold_n [cell eco1_stall_hold_n AOI21x1_ASAP7_75t_R $apb_corner [list A1 $stall_q A2 $keep B $stalled]]
set stall_d [cell eco1_stall_d NOR2x1_ASAP7_75t_R $apb_corner [list A $local_rst_n_n B $hold_n]]
connect $stall D $stall_d

# Read data: bit 0 loses the ID's old bit, bit 1 gains the new one, bit 3 shows the stall bit
proc patch_data {bit master term} {
    set name [reg "core_rdata_q\\\[$bit\\\]\$_DFFE_PP_"]
    set old [pin_net $name D]
    set new [cell eco1_rdata$bit $master [location $name] [list A $old B $term]]
    connect [find_inst $name] D $new
}
patch_data 0 AND2x2_ASAP7_75t_R $id_read_n
patch_data 1 OR2x2_ASAP7_75t_R $id_read
patch_data 3 OR2x2_ASAP7_75t_R $stall_read

# Write data bit 3 is held like bits 0 to 2, from its own port buffer
set pwdata3_port [port_net {apb_pwdata[3]}]
set pin_y [expr {double([[[$block findBTerm {apb_pwdata[3]}] getBBox] yMin]) / $dbu}]
set pwdata3 [cell eco1_port_buffer_pwdata3 BUFx4f_ASAP7_75t_L [list 0.1 $pin_y] [list A $pwdata3_port]]
# One buffer more than bits 0 to 2 had from hold repair, for the fast corner's hold
set pwdata3_late [cell eco1_hold_pwdata3 BUFx2_ASAP7_75t_R $hold_place [list A $pwdata3]]
set start [cell eco1_start AND5x1_ASAP7_75t_R $hold_place \
    [list A [port_buffer_out apb_psel] B [port_buffer_out apb_penable] C $state0_n D $state1_n E $ack_sync_n]]
set start_n [cell eco1_start_n INVx1_ASAP7_75t_R $hold_place [list A $start]]
set hold3_d [cell eco1_hold_wdata3_d AO22x1_ASAP7_75t_R $hold_place \
    [list A1 $start_n A2 $hold3_q B1 $pwdata3_late B2 $start]]
connect $hold3 D $hold3_d

# Clocks and scan enables of the neighbouring registers
proc like {new old} {
    foreach pin {CLK SE} {
        connect $new $pin [pin_net $old $pin]
    }
}
like $stall [reg "core_rdata_q\\\[3\\\]\$_DFFE_PP_"]
like $hold3 [reg "hold_wdata_q\\\[2\\\]\$_DFFE_PP_"]

# Each new flop goes into a chain right after a neighbour: clk chain 28 after core_rdata_q[3],
# pclk chain 36 after hold_wdata_q[2]
proc chain_after {new previous} {
    set previous_out [pin_net $previous QN]
    set next ""
    foreach iterm [$previous_out getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend next $iterm
        }
    }
    if {[llength $next] != 1} {
        error "ECO: $previous drives [llength $next] scan inputs"
    }
    set next [lindex $next 0]
    connect [$next getInst] SI [pin_net [$new getName] QN]
    connect $new SI $previous_out
}
chain_after $stall [reg "core_rdata_q\\\[3\\\]\$_DFFE_PP_"]
chain_after $hold3 [reg "hold_wdata_q\\\[2\\\]\$_DFFE_PP_"]

puts "ECO: [llength $added] cells added, [llength $touched] nets with changed pins"

# Legalize the new cells only
set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst isPlaced]} {
        dict set statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "ECO: %-40s %-22s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
global_connect

# Route the changed nets again
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}$route_args -verbose 1

# Fill back as it was, but where the new cells landed, and new fill in the gaps beside them
set taken {}
foreach inst $added {
    lappend taken [$inst getBBox]
}
set fill_removed {}
dict for {name cell} $fill_before {
    lassign $cell master location orient status
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    set box [$inst getBBox]
    set overlap 0
    foreach other $taken {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        odb::dbInst_destroy $inst
        lappend fill_removed $name
    } else {
        $inst setPlacementStatus $status
    }
}
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
set fill_added 0
foreach inst [$block getInsts] {
    if {[string match ECO1_FILLER_* [$inst getName]]} {
        incr fill_added
    }
}
puts "ECO: fill cells under new cells [llength $fill_removed] ([join $fill_removed { }]), new fill cells $fill_added"

# Figures
set nets_rerouted [llength $touched]
set report [open $::env(REPORTS_DIR)/eco_figures.txt w]
puts $report "cells_added [llength $added]"
puts $report "nets_rerouted $nets_rerouted"
puts $report "fill_removed [llength $fill_removed]"
puts $report "fill_added $fill_added"
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
