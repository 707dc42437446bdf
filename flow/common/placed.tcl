# Placed design: timing at the slow corner, the CI checks' reports, and the hand-over files

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $results/3_6_place_repair_timing.odb

# The original SDC, so that its log shows any constraint that matches nothing
puts "constraints: begin $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
puts "constraints: end"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report conditions
# 5% OCV on cells and nets, 10% on the kit macros, which have a typical view only, and the
# setup uncertainty of the specification. These repeat what the SDC should already hold.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}
set_clock_uncertainty -setup 27 [all_clocks]

# Timing
set timing [open $reports/placed_timing.rpt w]
puts $timing "placed timing of $::env(DESIGN_NAME), slow corner (SS), derates 0.95/1.05, macros 0.90/1.10, setup uncertainty 27 ps"
puts $timing [format "wns %.1f" [sta::worst_slack -max]]
puts $timing [format "tns %.1f" [sta::total_negative_slack -max]]
set worst [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] 0 9]
foreach path_end $worst {
  puts $timing [format "path %8.1f  %s -> %s" [sta::time_sta_ui [$path_end slack]] \
    [get_full_name [$path_end startpoint]] [get_full_name [[$path_end path] pin]]]
}
close $timing
sta::redirect_file_append_begin $reports/placed_timing.rpt
sta::report_path_ends $worst
sta::redirect_file_end

# Constraint coverage
check_setup -verbose > $reports/check_setup.rpt

# Macros: name, master, orientation, status, box in um, inside the core, overlaps
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [open $reports/macros.rpt w]
set blocks [lsearch -all -inline -exact -index 0 \
  [lmap inst [$block getInsts] {list [[$inst getMaster] getType] $inst}] BLOCK]
foreach entry $blocks {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set overlaps 0
  foreach other $blocks {
    set other_box [[lindex $other 1] getBBox]
    set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {[lindex $other 1] ne $inst && $overlap_x > 0 && $overlap_y > 0} {
      incr overlaps
    }
  }
  puts $macros [format "%s %s %s %s %.3f %.3f %.3f %.3f inside=%d overlaps=%d" \
    [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $inside $overlaps]
}
close $macros
set faults [open $reports/check_placement.rpt w]
if {[catch {check_placement -verbose} message]} {
  puts $faults "placement fail $message"
} else {
  puts $faults "placement pass"
}
close $faults

# Supplies: each grid joined, and every cell's supply pins on a supply net
set supply [open $reports/supply.rpt w]
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $reports/supply_$net_name.rpt} message]} {
    puts $supply "grid $net_name fail $message"
  } else {
    puts $supply "grid $net_name pass"
  }
}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 20} {
        puts $supply "open [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts $supply "open supply pins $open_pins"
close $supply

# Hand-over files
write_db $results/placed.odb
write_def $results/placed.def
write_verilog $results/placed.v
