# Worst slack of each top-level leg in the flat timing of the unit, at one corner and in one mode

proc fail {message} {
  puts "FAIL leg slack: $message"
  exit 1
}

foreach name {CORNER MODE SDC LIBS NETLISTS SPEF_telesto_wau SPEF_wau_bank SPEF_wau_query} {
  if {![info exists ::env(FLAT_$name)] || $::env(FLAT_$name) eq ""} {
    fail "FLAT_$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set partitions {u_bank0 wau_bank u_bank1 wau_bank u_bank2 wau_bank u_bank3 wau_bank u_query wau_query}

# Design, constraints and parasitics, read as the flat timing run reads them
foreach path [concat $::env(FLAT_SDC) $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SPEF_telesto_wau) \
    $::env(FLAT_SPEF_wau_bank) $::env(FLAT_SPEF_wau_query)] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design telesto_wau
foreach {instance master} $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] == 0 || [get_property $cell ref_name] ne $master} {
    fail "$instance is not a linked $master"
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# As in the flat run, scan_en stays free in the shift mode, since the timer passes no edge through a
# clock gate whose test enable is held at 1.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
# The kit memories have a typical view only, so they get the 10% derate of such cells at both corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
read_spef $::env(FLAT_SPEF_telesto_wau)
foreach {instance master} $partitions {
  read_spef -path $instance $::env(FLAT_SPEF_$master)
}

# Object lists for the legs
set register_cells {}
foreach cell [all_registers -cells] {
  lappend register_cells [get_full_name $cell] $cell
}

proc registers {prefix} {
  set found {}
  foreach {name cell} $::register_cells {
    if {[string match "${prefix}*" $name]} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    fail "no registers under $prefix"
  }
  return $found
}

proc pins {instances patterns} {
  set found {}
  foreach instance $instances {
    foreach pattern $patterns {
      set matched [get_pins -quiet "$instance/$pattern"]
      if {[llength $matched] == 0} {
        fail "no pin $instance/$pattern"
      }
      set found [concat $found $matched]
    }
  }
  return $found
}

proc bits {instance name first last} {
  set patterns {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend patterns "$name\[$bit\]"
  }
  return [pins $instance $patterns]
}

proc own_inputs {bank bus} {
  switch $bus {
    wr {return [concat [bits $bank wr_valid 0 0] [pins $bank {wr_addr[*] wr_data[*]}]]}
    rq {return [concat [bits $bank rq_valid 0 0] [bits $bank rq_addr 0 8] [bits $bank rq_mask 0 3]]}
  }
}

proc own_outputs {bank bus} {
  return [concat [bits $bank ${bus}_valid 0 0] [bits $bank ${bus}_data 0 63]]
}

# Legs: name, modes, path options
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set legs {
  wr_bank0 func {-through [own_inputs u_bank0 wr] -to [registers u_bank0/]}
  wr_bank1 func {-through [own_inputs u_bank1 wr] -to [registers u_bank1/]}
  wr_s2 func {-through [pins u_bank1 {wr_valid_out[*] wr_addr_out[*] wr_data_out[*]}] -to [registers u_s2.]}
  wr_bank2 func {-through [own_inputs u_bank2 wr] -to [registers u_bank2/]}
  wr_bank3 func {-through [own_inputs u_bank3 wr] -to [registers u_bank3/]}
  rq_s0 func {-through [pins u_query {rq_valid[*] rq_addr[*] rq_mask[*]}] -to [registers u_s0.]}
  rq_bank0 func {-through [own_inputs u_bank0 rq] -to [registers u_bank0/]}
  rq_bank1 func {-through [own_inputs u_bank1 rq] -to [registers u_bank1/]}
  rq_s2 func {-through [pins u_bank1 {rq_valid_out[*] rq_addr_out[*] rq_mask_out[*]}] -to [registers u_s2.]}
  rq_bank2 func {-through [own_inputs u_bank2 rq] -to [registers u_bank2/]}
  rq_bank3 func {-through [own_inputs u_bank3 rq] -to [registers u_bank3/]}
  ag_bank0 func {-from [registers u_bank0/] -through [own_outputs u_bank0 ag]}
  ag_bank1 func {-from [registers u_bank1/] -through [own_outputs u_bank1 ag]}
  ag_s2 func {-from [registers u_s2.] -through [pins u_bank1 {ag_valid_in[*] ag_data_in[*]}]}
  ag_bank2 func {-from [registers u_bank2/] -through [own_outputs u_bank2 ag]}
  ag_bank3 func {-from [registers u_bank3/] -through [own_outputs u_bank3 ag]}
  rs_bank0 func {-from [registers u_bank0/] -through [own_outputs u_bank0 rs]}
  rs_bank1 func {-from [registers u_bank1/] -through [own_outputs u_bank1 rs]}
  rs_s2 func {-from [registers u_s2.] -through [pins u_bank1 {rs_valid_in[*] rs_data_in[*]}]}
  rs_bank2 func {-from [registers u_bank2/] -through [own_outputs u_bank2 rs]}
  rs_bank3 func {-from [registers u_bank3/] -through [own_outputs u_bank3 rs]}
  rs_query func {-through [pins u_query {rs_valid[*] rs_data[*]}]}
  ctl_to_query func {-through [pins u_query {ctl_build_done ctl_rows[*] ctl_op[*] ctl_overflow ctl_clear_errors
      ctl_clear_round_trip}]}
  ctl_from_query func {-through [pins u_query {ctl_phase_end ctl_range_error ctl_tlast_error ctl_round_trip[*]}]}
  scan_in_bank3 {func shift} {-from [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
      -through [pins u_bank3 {scan_in[*]}]}
  scan_out_bank3 {func shift} {-through [pins u_bank3 {scan_out[*]}]
      -to [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]}
  scan_in_banks {func shift} {-through [pins $banks {scan_in[*]}]}
  scan_out_banks {func shift} {-through [pins $banks {scan_out[*]}]}
  scan_in_query {func shift} {-through [pins u_query {scan_in[*]}]}
  scan_out_query {func shift} {-through [pins u_query {scan_out[*]}]}
  cfg_op func {-through [pins $banks {cfg_op[*]}]}
  rst_banks func {-through [pins $banks rst_n]}
  rst_query func {-through [pins u_query rst_n]}
  rst_async_query func {-through [pins u_query rst_async_n]}
  stream_in_query func {-through [pins u_query {s_frame_tdata[*] s_frame_tvalid s_frame_tlast m_result_tready}]}
  stream_out_query func {-through [pins u_query {s_frame_tready m_result_tdata[*] m_result_tvalid
      m_result_tlast}]}
}

# Whole unit, as the flat timing run reports it
foreach {check side} {setup max hold min} {
  puts [format "flat %s %s %s %.1f %.1f" $mode $corner $check [expr {[sta::worst_slack_cmd $side] * 1e12}] \
      [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
}

# Legs
foreach {name modes options} $legs {
  if {$mode ni $modes} {
    continue
  }
  set options [eval "list [string map [list \n " "] $options]"]
  foreach {check side} {setup max hold min} {
    set worst {}
    foreach path_end [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      # A leg whose ends have no clock in this mode has unconstrained paths only, named here.
      set loose [find_timing_paths {*}$options -path_delay $side -unconstrained -group_path_count 1]
      if {[llength $loose] > 0} {
        set path_end [lindex $loose 0]
        puts "leg $name $mode $corner $check unclocked [get_full_name [[[$path_end path] start_path] pin]]\
            [get_full_name [$path_end pin]]"
      } else {
        puts "leg $name $mode $corner $check none"
      }
      continue
    }
    set start [get_full_name [[[$worst path] start_path] pin]]
    puts [format "leg %s %s %s %s %.1f %s %s" $name $mode $corner $check [expr {[$worst slack] * 1e12}] \
        $start [get_full_name [$worst pin]]]
  }
}
