# Query partition, functional mode (ps, fF)

# Clock
# The speed grade's file sets the period. Sign-off reads it ahead of this file, and the flow and
# the own checks name it in WAU_GRADE_TCL.
if {![info exists ::wau_clk_period] && [info exists ::env(WAU_GRADE_TCL)]} {
    source $::env(WAU_GRADE_TCL)
}
if {![info exists ::wau_clk_period]} { error "no speed grade: the period of clk is not set" }
set period $::wau_clk_period
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The output buffer's register file has a typical view only, so it takes 10% on both sides.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Scan enable
# Held low in this mode. With SCAN_FREE set in the environment (implementation runs) it is left free
# instead, so that repair also sees the shift paths and fixes their hold.
if {![info exists ::env(SCAN_FREE)]} {
    # Functional mode: scan enable held low
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West side, frame and result streams
# These ports face the unit's own ports across the top's port buffer and a few microns of wire. The
# unit gives 360 ps outside for inputs and 400 ps for outputs. The top's part, which the grade sets,
# is 40 ps on the way in at 1.125 GHz (driver and an RVT BUFx2 into 20 um of wire at the slow
# corner, derated) and 60 ps at 1.25 GHz, where the leg also carries the inputs' hold delay, and
# 50 ps on the way out (an RVT BUFx2 driving the 5 fF port load).
set west_inputs [get_ports {s_frame_tdata[*] s_frame_tvalid s_frame_tlast m_result_tready}]
set west_outputs [get_ports {s_frame_tready m_result_tdata[*] m_result_tvalid m_result_tlast}]
set_input_delay {*}$outside -max [expr {360 + $::wau_query_leg_in}] $west_inputs
set_input_delay {*}$outside -min $::wau_query_west_min $west_inputs
set_output_delay {*}$outside -max [expr {400 + $::wau_query_leg_out}] $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# The partition keeps the top's west legs short. At 1.125 GHz its inputs may arrive 30 ps before the
# mean clock arrival, so that the hold delay these ports need at the fast corner is put inside the
# partition, on paths that still meet the 400 ps budget with it, rather than as a hold buffer on the
# top's leg (27.6 ps at the slow corner, more than half the leg's budget). At 1.25 GHz those paths
# have no room for it, and the grade's file sets the least delay to 0. Its outputs reach the pin with at most 30 ps of
# slew, so that an output driver far inside the partition no longer hands the top a slow edge (79 ps
# at m_result_tlast) that doubles the delay of the top's port buffer.
set_max_transition 30 $west_outputs

# East side, request and response lanes and control group
# Every east port is registered at the pin, so the top keeps 75% of the cycle on each side.
set east_inputs [get_ports {rs_valid[*] rs_data[*] ctl_build_done ctl_rows[*] ctl_op[*] \
    ctl_overflow ctl_clear_errors ctl_clear_round_trip}]
set east_outputs [get_ports {rq_valid[*] rq_addr[*] rq_mask[*] ctl_phase_end ctl_range_error \
    ctl_tlast_error ctl_round_trip[*]}]
set_input_delay {*}$outside -max [expr {0.75 * $period}] $east_inputs
# East inputs come from registers across the top, so the grade may give them a least delay above
# 0, which the hold repair at their registers then need not cover.
set_input_delay {*}$outside -min $::wau_query_east_min $east_inputs
set_output_delay {*}$outside -max [expr {0.75 * $period}] $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Resets
# rst_n comes from the top's reset pipeline and is registered at the pin like the east ports.
# rst_async_n comes straight from the last flop of the reset synchronizer in the top corner, just
# below the partition, and only gates the ready and valid outputs.
set_input_delay {*}$outside -max [expr {0.75 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max [expr {0.25 * $period}] [get_ports rst_async_n]
set_input_delay {*}$outside -min 0 [get_ports rst_async_n]

# Scan ports
if {[info exists ::env(SCAN_FREE)]} {
    set_input_delay {*}$outside -max [expr {0.25 * $period}] [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
