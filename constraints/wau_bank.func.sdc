# Bank partition, functional mode (ps, fF)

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

# The SRAM has a typical view only, so it takes 10% on both sides.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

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

proc port_bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return [get_ports $names]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Own lane
# Every own input is registered at the pin and every own output leaves a register, so the top gets 75%
# of the cycle outside the bank on each side. The limits hold for the bank's worst position in the row.
set own_inputs [list [get_ports {rst_n cfg_op[*] wr_addr[*] wr_data[*]}] \
    [port_bits wr_valid 0 0] [port_bits rq_valid 0 0] [port_bits rq_addr 0 8] [port_bits rq_mask 0 3]]
set own_outputs [list [port_bits ag_valid 0 0] [port_bits ag_data 0 63] \
    [port_bits rs_valid 0 0] [port_bits rs_data 0 63]]
set_input_delay {*}$outside -max [expr {0.75 * $period}] $own_inputs
# Own inputs come from registers across the top, so the grade may give them a least delay above 0,
# which the hold repair at their registers then need not cover.
set_input_delay {*}$outside -min $::wau_bank_input_min $own_inputs
set_output_delay {*}$outside -max [expr {0.75 * $period}] $own_outputs
set_output_delay {*}$outside -min 0 $own_outputs

# Scan ports
if {[info exists ::env(SCAN_FREE)]} {
    set_input_delay {*}$outside -max [expr {0.25 * $period}] [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Feedthroughs
# Lanes 1 to 3 cross the bank as buffered wires and are registered only at the top's stations. Each
# crossing may take 20% of the cycle from pin to pin, so that two banks and their channels fit one
# top-level leg.
set feedthrough [expr {0.2 * $period}]
set_max_delay $feedthrough -from [port_bits wr_valid 1 3] -to [get_ports {wr_valid_out[*]}]
set_max_delay $feedthrough -from [port_bits rq_valid 1 3] -to [get_ports {rq_valid_out[*]}]
set_max_delay $feedthrough -from [port_bits rq_addr 9 35] -to [get_ports {rq_addr_out[*]}]
set_max_delay $feedthrough -from [port_bits rq_mask 4 15] -to [get_ports {rq_mask_out[*]}]
set_max_delay $feedthrough -from [get_ports {ag_valid_in[*]}] -to [port_bits ag_valid 1 3]
set_max_delay $feedthrough -from [get_ports {ag_data_in[*]}] -to [port_bits ag_data 64 255]
set_max_delay $feedthrough -from [get_ports {rs_valid_in[*]}] -to [port_bits rs_valid 1 3]
set_max_delay $feedthrough -from [get_ports {rs_data_in[*]}] -to [port_bits rs_data 64 255]

# The write address and data also feed the bank's own input register, so they arrive with the 75%
# input delay, which counts from the mean clock arrival once the tree is built. A set_max_delay would
# count that latency against the crossing, so we give the east pins an output delay of 5% instead,
# which leaves 20% from pin to pin less the clock uncertainty.
set write_bus_outputs [get_ports {wr_addr_out[*] wr_data_out[*]}]
set_output_delay {*}$outside -max [expr {0.05 * $period}] $write_bus_outputs
set_output_delay {*}$outside -min 0 $write_bus_outputs
