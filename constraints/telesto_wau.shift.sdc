# Unit top, scan shift mode (ps, fF)

# Clocks
set period 10000.0
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period $period [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
# The partitions come with slow, typical and fast views, so no instance here is typical only.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift mode: scan enable held high
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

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

# Ports
# The tester drives and samples every port 30% of the shift cycle away from its clock edge. Chain 36
# and the APB ports run on pclk, everything else on clk.
set core_inputs [list [get_ports {s_row_tdata[*] s_row_tvalid s_row_tlast s_frame_tdata[*] s_frame_tvalid \
    s_frame_tlast m_result_tready}] [port_bits scan_in 0 35]]
set core_outputs [list [get_ports {s_row_tready s_frame_tready m_result_tdata[*] m_result_tvalid \
    m_result_tlast}] [port_bits scan_out 0 35]]
set_input_delay {*}$outside -max [expr {0.3 * $period}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.3 * $period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[36]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[36]}]
set_input_delay {*}$apb_outside -max [expr {0.3 * $period}] $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max [expr {0.3 * $period}] $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets
# rst_n and presetn are asynchronous. In test mode rst_n runs straight into the reset pipeline and
# the stream handshakes. We bound both to one clk period so that every flop of a domain sees the
# edge within the same cycle.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Asynchronous resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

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
