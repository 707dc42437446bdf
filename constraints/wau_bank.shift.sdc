# Bank partition, scan shift mode (ps, fF)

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

# The SRAM has a typical view only, so it takes 10% on both sides.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Shift mode: scan enable held high
set_case_analysis 1 [get_ports scan_en]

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
# The tester drives and samples every port 30% of the shift cycle away from the clock edge. The
# inputs that come from registers across the top take the grade's least delay, as in the
# functional mode.
set inputs [list [get_ports {rst_n cfg_op[*] wr_addr[*] wr_data[*] scan_in[*]}] \
    [port_bits wr_valid 0 0] [port_bits rq_valid 0 0] [port_bits rq_addr 0 8] [port_bits rq_mask 0 3]]
set outputs [list [get_ports {scan_out[*]}] [port_bits ag_valid 0 0] [port_bits ag_data 0 63] \
    [port_bits rs_valid 0 0] [port_bits rs_data 0 63]]
set_input_delay {*}$outside -max [expr {0.3 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -min $::wau_bank_input_min [list [get_ports {rst_n cfg_op[*] wr_addr[*] wr_data[*]}] \
    [port_bits wr_valid 0 0] [port_bits rq_valid 0 0] [port_bits rq_addr 0 8] [port_bits rq_mask 0 3]]
set_output_delay {*}$outside -max [expr {0.3 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# Feedthroughs
# Lanes 1 to 3 cross the bank as buffered wires, bounded to 20% of the cycle from pin to pin as in
# the functional mode.
set feedthrough [expr {0.2 * $period}]
set_max_delay $feedthrough -from [port_bits wr_valid 1 3] -to [get_ports {wr_valid_out[*]}]
set_max_delay $feedthrough -from [port_bits rq_valid 1 3] -to [get_ports {rq_valid_out[*]}]
set_max_delay $feedthrough -from [port_bits rq_addr 9 35] -to [get_ports {rq_addr_out[*]}]
set_max_delay $feedthrough -from [port_bits rq_mask 4 15] -to [get_ports {rq_mask_out[*]}]
set_max_delay $feedthrough -from [get_ports {ag_valid_in[*]}] -to [port_bits ag_valid 1 3]
set_max_delay $feedthrough -from [get_ports {ag_data_in[*]}] -to [port_bits ag_data 64 255]
set_max_delay $feedthrough -from [get_ports {rs_valid_in[*]}] -to [port_bits rs_valid 1 3]
set_max_delay $feedthrough -from [get_ports {rs_data_in[*]}] -to [port_bits rs_data 64 255]

# The write address and data also feed the own input register and arrive with its input delay, so
# their east pins get the rest of the cycle less the 20% crossing as output delay.
set write_bus_outputs [get_ports {wr_addr_out[*] wr_data_out[*]}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] $write_bus_outputs
set_output_delay {*}$outside -min 0 $write_bus_outputs
