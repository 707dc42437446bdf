# Setup endpoints of one level by path class, on the placed or the global-routed database at the slow corner

proc fail {message} {
  puts "FAIL path classes: $message"
  exit 1
}

# Inputs
foreach name {LEVEL STAGE ODB SDC LIBS OUT} {
  if {![info exists ::env(PATH_CLASSES_$name)] || $::env(PATH_CLASSES_$name) eq ""} {
    fail "PATH_CLASSES_$name is not set"
  }
}
if {![info exists ::env(PLATFORM_DIR)]} {
  fail "PLATFORM_DIR is not set"
}
set level $::env(PATH_CLASSES_LEVEL)
set stage $::env(PATH_CLASSES_STAGE)
set odb $::env(PATH_CLASSES_ODB)
set out $::env(PATH_CLASSES_OUT)
if {$stage ni {placed grt}} {
  fail "PATH_CLASSES_STAGE is $stage, expected placed or grt"
}
set memories [expr {[info exists ::env(PATH_CLASSES_MEMORIES)] ? $::env(PATH_CLASSES_MEMORIES) : ""}]
set partitions [expr {[info exists ::env(PATH_CLASSES_PARTITIONS)] ? $::env(PATH_CLASSES_PARTITIONS) : ""}]
set inputs [concat $odb $::env(PATH_CLASSES_SDC) $::env(PATH_CLASSES_LIBS) $::env(PLATFORM_DIR)/setRC.tcl]
if {[info exists ::env(WAU_GRADE_TCL)] && $::env(WAU_GRADE_TCL) eq ""} {
  unset ::env(WAU_GRADE_TCL)
}
if {[info exists ::env(WAU_GRADE_TCL)]} {
  lappend inputs $::env(WAU_GRADE_TCL)
}
foreach path $inputs {
  if {![file isfile $path]} {
    fail "missing input file $path"
  }
}

# Shift paths into SI are timed as in the flow's own runs, which leave scan_en free.
set ::env(SCAN_FREE) 1

# Design
foreach library $::env(PATH_CLASSES_LIBS) {
  read_liberty $library
}
read_db $odb
if {$stage eq "grt" && ![grt::have_routes]} {
  fail "$odb holds no global routes"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set estimate [expr {$stage eq "grt" ? "-global_routing" : "-placement"}]
estimate_parasitics $estimate

# Constraints
# After the tree the port delays count from the register nearest the mean clock arrival, which
# needs the parasitics first. They are estimated again afterwards, because the timer keeps each
# net's reduced model from that first look.
if {$stage eq "grt"} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $::env(PATH_CLASSES_SDC)} message]} {
  fail "cannot read $::env(PATH_CLASSES_SDC): $message"
}
if {$stage eq "grt"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics $estimate
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-9} {
  fail "the libraries' time unit is not 1 ps"
}
if {![llength [all_clocks]]} {
  fail "$::env(PATH_CLASSES_SDC) defines no clock"
}
set clocks [lmap clock [all_clocks] { format "%s %.1f ps" [get_name $clock] [get_property $clock period] }]

# Instance kinds
# Clock gates count as registers, because their enables are checked at the gates' latches.
set kinds {}
set stations {}
proc instance_kind {inst} {
  set name [get_full_name $inst]
  if {[dict exists $::kinds $name]} {
    return [dict get $::kinds $name]
  }
  set master [get_property $inst ref_name]
  if {$master in $::memories} {
    set kind memory
  } elseif {$master in $::partitions} {
    set kind partition
  } elseif {[get_property $inst is_sequential]} {
    set kind register
    if {$::top && [regexp {^(u_s[0-9]+)\.} $name -> station]} {
      set kind station
      dict incr ::stations $station
    }
  } else {
    set kind other
  }
  dict set ::kinds $name $kind
  return $kind
}

set top 0
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] in $partitions} {
    set top 1
    break
  }
}

proc pin_kind {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return port
  }
  return [instance_kind [$pin instance]]
}

# Classes, in the order in which they are tried
set classes {scan "memory output" "memory input"}
if {$top} {
  lappend classes "station register" "partition to partition" "partition output to register" \
    "register to partition input"
}
lappend classes "register to register" "input port to register" "register to output port" "port to port"
set start_names {port "input port" register register memory memory partition "partition output" other "other pin"}
set end_names {port "output port" register register memory memory partition "partition input" other "other pin"}

# True when the path enters a partition and leaves it again, through a feedthrough of its view
proc crosses_partition {end} {
  set entered ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[sta::Pin_is_top_level_port $pin] || [instance_kind [$pin instance]] ne "partition"} {
      continue
    }
    set inst [get_full_name [$pin instance]]
    if {[get_property $pin direction] eq "input"} {
      set entered $inst
    } elseif {$inst eq $entered} {
      return 1
    }
  }
  return 0
}

proc classify {path_end crosses} {
  set from [pin_kind [get_property $path_end startpoint]]
  set end [get_property $path_end endpoint]
  set to [pin_kind $end]
  if {$crosses && $from in {port register}} {
    set from partition
  }
  if {$to in {register station} && [get_property $end lib_pin_name] eq "SI"} {
    return scan
  }
  if {$from eq "memory"} {
    return "memory output"
  }
  if {$to eq "memory"} {
    return "memory input"
  }
  if {"station" in [list $from $to]} {
    return "station register"
  }
  switch -- "$from $to" {
    "partition partition" { return "partition to partition" }
    "partition register" { return "partition output to register" }
    "register partition" { return "register to partition input" }
    "register register" { return "register to register" }
    "port register" { return "input port to register" }
    "register port" { return "register to output port" }
    "port port" { return "port to port" }
  }
  return "unclassified: [dict get $::start_names $from] to [dict get $::end_names $to]"
}

# Worst path of every setup endpoint
# An endpoint can close paths of several groups (a max delay beside its clock), one end each.
set worst {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} {
    fail "slack '$slack' at $name"
  }
  if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
    dict set worst $name [list $slack $end]
  }
}
if {![dict size $worst]} {
  fail "no setup path in $level"
}

set margins {0 10 89}
set members {}
set crossing {}
foreach {name entry} $worst {
  lassign $entry slack end
  set crosses [expr {$top && [crosses_partition $end]}]
  set class [classify $end $crosses]
  if {$class ni $classes} {
    lappend classes $class
  }
  dict lappend members $class $entry
  if {$crosses} {
    dict lappend crossing $class [get_full_name [get_property $end endpoint]]
  }
}

# Clocks of a path, from its report: the time at the launch's clock pin, and the clock network
# delays at the launch and the capture. A path delay without a clock, or one that ignores the
# latency, has no network delay.
proc report_clocks {end first} {
  with_output_to_variable text { sta::report_path_end $end }
  set clocks {launch "" capture "" start ""}
  set side launch
  set time ""
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set side capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> latency]} {
      if {[dict get $clocks $side] eq ""} {
        dict set clocks $side $latency
      }
    } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> at pin]} {
      if {$side eq "launch" && $pin eq $first && [dict get $clocks start] eq ""} {
        dict set clocks start $time
      }
      set time $at
    }
  }
  return $clocks
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    return $vt
  }
  return other
}

# Cells, delays, skew and threshold voltages of one path. Each arc within an instance counts as a
# cell delay, the launch's clock to output among them, and each arc from a driver to a load as a
# net delay. An input port's delay and driving cell lie outside the layout and count as neither.
proc path_details {end} {
  set points [get_property $end points]
  set cells {}
  set path_masters {}
  set cell_delay 0.0
  set net_delay 0.0
  set clocks [report_clocks $end [get_full_name [get_property [lindex $points 0] pin]]]
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set port [sta::Pin_is_top_level_port $pin]
    set inst ""
    if {!$port} {
      set inst [get_full_name [$pin instance]]
      dict set path_masters $inst [get_property [$pin instance] ref_name]
    }
    if {$previous eq ""} {
      if {!$port} {
        if {[dict get $clocks start] eq ""} {
          fail "no launch clock pin in the report of the path to [get_full_name [get_property $end endpoint]]"
        }
        lappend cells $inst
        set cell_delay [expr {$cell_delay + $arrival - [dict get $clocks start]}]
      }
    } elseif {!$port && $inst eq [lindex $previous 1] && [get_property $pin direction] eq "output"} {
      if {$inst ni $cells} {
        lappend cells $inst
      }
      set cell_delay [expr {$cell_delay + $arrival - [lindex $previous 0]}]
    } else {
      set net_delay [expr {$net_delay + $arrival - [lindex $previous 0]}]
    }
    set previous [list $arrival $inst]
  }
  set skew ""
  if {[dict get $clocks launch] ne "" && [dict get $clocks capture] ne ""} {
    set skew [expr {[dict get $clocks capture] - [dict get $clocks launch]}]
  }
  set vt {L 0 R 0 SL 0}
  foreach inst $cells {
    set kind [vt_of [dict get $path_masters $inst]]
    if {$kind ne "other"} {
      dict incr vt $kind
    }
  }
  return [list [llength $cells] $cell_delay $net_delay $skew $vt]
}

# Rows
set header {class endpoints "<0" "<10" "<89" worst cells cell net skew L R SL start end}
set csv_header {class endpoints under_0 under_10 under_89 worst_slack cells cell_delay net_delay clock_skew
  lvt rvt slvt start end}
set rows {}
set notes {}
proc number {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}
proc class_row {class entries} {
  set counts {}
  foreach margin $::margins {
    set under 0
    foreach entry $entries {
      if {[lindex $entry 0] < $margin} {
        incr under
      }
    }
    lappend counts $under
  }
  set worst_entry [lindex [lsort -real -index 0 $entries] 0]
  lassign $worst_entry slack end
  lassign [path_details $end] cells cell_delay net_delay skew vt
  return [list $class [llength $entries] {*}$counts [format %.1f $slack] $cells [format %.1f $cell_delay] \
    [format %.1f $net_delay] [number $skew] [dict get $vt L] [dict get $vt R] [dict get $vt SL] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
# A memory's outputs can start paths that are never an endpoint's worst, so an empty class gets
# the worst of them. The search frees the path ends found before, so it must come last.
proc memory_note {} {
  set pins {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] in $::memories} {
      lappend pins {*}[get_pins -of_objects $inst -filter "direction == output"]
    }
  }
  if {![llength $pins]} {
    return ", and $::level holds no memory"
  }
  set ends [find_timing_paths -from $pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ", and no setup path starts at a memory output"
  }
  set end [lindex $ends 0]
  format "; the worst path from a memory output, %s to %s, has %.1f ps of slack" \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [get_property $end slack]
}

foreach class $classes {
  if {![dict exists $members $class]} {
    lappend rows [list $class 0 0 0 0 - - - - - - - - - -]
    lappend notes "note: no endpoint in class $class"
    continue
  }
  lappend rows [class_row $class [dict get $members $class]]
  if {[string match unclassified* $class]} {
    lappend notes "note: [llength [dict get $members $class]] endpoints left unclassified ($class)"
  }
  if {[dict exists $crossing $class]} {
    set ends [dict get $crossing $class]
    lappend notes "note: in class $class the worst paths of [llength $ends] endpoints cross a partition\
      through a feedthrough (one ends at [lindex $ends 0])"
  }
}
lappend rows [class_row all [dict values $worst]]
set at [lsearch -exact $notes "note: no endpoint in class memory output"]
if {$at >= 0} {
  lset notes $at "[lindex $notes $at][memory_note]"
}

# Threshold voltages of the whole level
set mix {L 0 R 0 SL 0 other 0}
set left {fill 0 tap 0 tie 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  switch [$master getType] {
    CORE_SPACER { dict incr left fill }
    CORE_WELLTAP { dict incr left tap }
    CORE_TIEHIGH - CORE_TIELOW { dict incr left tie }
    default { dict incr mix [vt_of [$master getName]] }
  }
}
set counted [expr {[dict get $mix L] + [dict get $mix R] + [dict get $mix SL]}]
if {!$counted} {
  fail "$odb holds no standard cell of the kit"
}
proc share {vt} {
  format "%d (%.1f%%)" [dict get $::mix $vt] [expr {100.0 * [dict get $::mix $vt] / $::counted}]
}

# Table
set lines {}
lappend lines "path classes $level, $stage ([file tail $odb]), slow corner, ps: setup, the worst path of every endpoint"
lappend lines "clocks: [join $clocks {, }], [expr {$stage eq "grt" ? "propagated" : "ideal"}];\
  parasitics estimated from the [expr {$stage eq "grt" ? "global routes" : "placement"}]"
lappend lines "setup endpoints: [dict size $worst] of the timer's [sta::endpoint_count] endpoints"
if {$top} {
  set listed [lmap {station count} $stations { format "%s (%d registers)" $station $count }]
  lappend lines "stations: [expr {[llength $listed] ? [join $listed {, }] : "none"}]"
  lappend lines "a path from a port or a register that crosses a partition through a feedthrough is classed from the\
    partition it leaves; the timer adds a partition view's clock tree path at its clock pin, so paths to and from\
    partitions show skew with ideal clocks too"
}
lappend lines "cells counts the launch and every cell the data passes, the capture left out; skew is the capture\
  clock's arrival less the launch clock's"
lappend lines ""
set widths [lmap column $header { string length $column }]
foreach row $rows {
  for {set i 0} {$i < [llength $row]} {incr i} {
    lset widths $i [expr {max([lindex $widths $i], [string length [lindex $row $i]])}]
  }
}
foreach row [concat [list $header] $rows] {
  set cells {}
  for {set i 0} {$i < [llength $row]} {incr i} {
    lappend cells [format [expr {$i == 0 || $i >= 13 ? "%-*s" : "%*s"}] [lindex $widths $i] [lindex $row $i]]
  }
  lappend lines [string trimright [join $cells "  "]]
}
lappend lines ""
lappend lines {*}$notes
lappend lines [format "threshold voltages of %s: %d cells, LVT %s, RVT %s, SLVT %s; left out: %d fill, %d tap,\
  %d tie, %d other (macros, partitions)" $level $counted [share L] [share R] [share SL] \
  [dict get $left fill] [dict get $left tap] [dict get $left tie] [dict get $mix other]]

set table [open $out w]
foreach line $lines {
  puts $line
  puts $table $line
}
close $table

# CSV, the level's own cells as a last row
proc csv_field {value} {
  if {[regexp {[",]} $value]} {
    return "\"[string map {\" \"\"} $value]\""
  }
  return [expr {$value eq "-" ? "" : $value}]
}
set csv [open [file rootname $out].csv w]
puts $csv [join $csv_header ,]
foreach row $rows {
  puts $csv [join [lmap value $row { csv_field $value }] ,]
}
puts $csv [join [list "level cells" {} {} {} {} {} $counted {} {} {} [dict get $mix L] [dict get $mix R] [dict get $mix SL] {} {}] ,]
close $csv
