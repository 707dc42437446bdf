# Unit top, functional mode (ps, fF)

# Clocks
# The speed grade's file sets the period. Sign-off reads it ahead of this file, and the flow and
# the own checks name it in WAU_GRADE_TCL.
if {![info exists ::wau_clk_period] && [info exists ::env(WAU_GRADE_TCL)]} {
    source $::env(WAU_GRADE_TCL)
}
if {![info exists ::wau_clk_period]} { error "no speed grade: the period of clk is not set" }
set period $::wau_clk_period
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
# The partitions come with slow, typical and fast views, so no instance here is typical only.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test inputs
# Functional mode: reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# Scan enable is held low in this mode. With SCAN_FREE set in the environment (implementation runs)
# it is left free instead, so that repair also sees the shift paths and fixes their hold.
if {![info exists ::env(SCAN_FREE)]} {
    # Functional mode: scan enable held low
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

proc port_bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return [get_ports $names]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Row, frame and result streams
set stream_inputs [get_ports {s_row_tdata[*] s_row_tvalid s_row_tlast s_frame_tdata[*] s_frame_tvalid \
    s_frame_tlast m_result_tready}]
set stream_outputs [get_ports {s_row_tready s_frame_tready m_result_tdata[*] m_result_tvalid m_result_tlast}]
set_input_delay {*}$outside -max 360 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 400 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Scan ports
# Chains 0 to 35 run on clk and chain 36 on pclk. In this mode they only carry functional paths
# into the first scan flop and out of the last. We give them 40% of the cycle outside rather than
# half, because bank 3's chains run as plain wires from the west edge to its south pins 400 um
# away, which a buffered wire crosses in about 230 ps, and half a cycle outside left them 30 ps
# short. Nothing outside uses these ports at speed in this mode.
set core_scan_in [port_bits scan_in 0 35]
set core_scan_out [port_bits scan_out 0 35]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max [expr {0.4 * $period}] $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
if {[info exists ::env(SCAN_FREE)]} {
    set_input_delay {*}$outside -max [expr {0.25 * $period}] [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
    # scan_en switches only in the shift mode, whose clocks run at 10 ns, so its setup gets four
    # clk cycles here and its hold stays on the launching edge. At one cycle, repair of its
    # 400 um tree to station s2 and bank 3 ended worse than it began and was taken back.
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    set_multicycle_path -hold 3 -from [get_ports scan_en]
    # scan_en is timed against clk only. Its paths into the pclk flops have no common period
    # with clk here, and they are timed in the shift mode, where both clocks run at 10 ns.
    set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
}

# APB on pclk
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[36]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[36]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[36]}]

# Resets
# rst_n and presetn are asynchronous. rst_n reaches the clears of the core reset synchronizer and
# of the APB side's core-in-reset flag, presetn the clears of the APB side. We bound both to one clk
# period so that every flop of a domain sees the edge within the same cycle.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Asynchronous resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]
# presetn also closes apb_pready at once, through the clear of the presetn synchronizer. The
# partner samples apb_pready on pclk with its 5 ns output budget, so this port-to-port path is
# bounded by a pclk period, because one clk period less the output delay cannot be met.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_pready]

# APB request, pclk to clk
# The request is a level through a two-flop synchronizer, and the holding registers stay still from
# before req rises until after ack has returned, so the core side samples them only once they are
# settled. We bound these paths to one clk period so that the data never lags the request by more
# than a synchronizer stage.
set apb_request [get_cells {u_apb.req_q* u_apb.hold_addr_q* u_apb.hold_wdata_q* u_apb.hold_write_q*}]
set core_capture [get_cells {u_apb.u_req_sync.sync_q1* u_apb.core_rdata_q* u_apb.core_error_q* \
    u_apb.ctrl_op* u_apb.overflow_q* u_apb.stall_q* u_apb.frame_stall_q* u_apb.ctl_clear_errors* \
    u_apb.ctl_clear_round_trip*}]
set_max_delay $period -ignore_clock_latency -from $apb_request -to $core_capture
# Asynchronous crossing: no hold relation between pclk and clk
set_false_path -hold -from $apb_request -to $core_capture

# APB acknowledge and read data, clk to pclk
# The read data and error flag are loaded before ack rises and held until req falls, and the APB side
# samples them only after the synchronized ack, so one clk period bounds them like the ack itself.
set core_response [get_cells {u_apb.ack_q* u_apb.core_rdata_q* u_apb.core_error_q*}]
set apb_capture [get_cells {u_apb.u_ack_sync.sync_q1* u_apb.apb_prdata* u_apb.apb_pslverr*}]
set_max_delay $period -ignore_clock_latency -from $core_response -to $apb_capture
# Asynchronous crossing: no hold relation between clk and pclk
set_false_path -hold -from $core_response -to $apb_capture

# Stream handshakes in reset
# s_row_tready, s_frame_tready and m_result_tvalid are gated by the reset synchronizer's output with
# no register in between (rst_async_n). Only its fall matters, and that comes from rst_n through the
# flops' clear: the clocked rise cannot change the ports, because the registered ready and valid stay
# low for two more cycles. The timer does not follow the clear arc, so we bound the clocked path
# through the same cells to one clk period, which still leaves the partner its 400 ps.
set_max_delay $period -ignore_clock_latency -from [get_cells {u_reset.sync_q*}] \
    -to [get_ports {s_row_tready s_frame_tready m_result_tvalid}]
