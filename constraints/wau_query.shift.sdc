# Query partition, scan shift mode (ps, fF)

# The speed grade's file sets the least delays of the ports that come from registers across the
# top. Sign-off reads it ahead of this file, and the flow and the own checks name it in
# WAU_GRADE_TCL.
if {![info exists ::wau_clk_period] && [info exists ::env(WAU_GRADE_TCL)]} {
    source $::env(WAU_GRADE_TCL)
}
if {![info exists ::wau_clk_period]} { error "no speed grade: the least input delays are not set" }

# Clock
set period 10000.0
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

# Shift mode: scan enable held high
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ports
# The tester drives and samples every port 30% of the shift cycle away from the clock edge. The
# inputs that come from registers across the top take the grade's least delay, as in the
# functional mode.
set inputs [get_ports {rst_n rst_async_n scan_in[*] s_frame_tdata[*] s_frame_tvalid s_frame_tlast \
    m_result_tready rs_valid[*] rs_data[*] ctl_build_done ctl_rows[*] ctl_op[*] ctl_overflow \
    ctl_clear_errors ctl_clear_round_trip}]
set_input_delay {*}$outside -max [expr {0.3 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -min $::wau_query_east_min [get_ports {rs_valid[*] rs_data[*] ctl_build_done \
    ctl_rows[*] ctl_op[*] ctl_overflow ctl_clear_errors ctl_clear_round_trip}]
set_output_delay {*}$outside -max [expr {0.3 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
