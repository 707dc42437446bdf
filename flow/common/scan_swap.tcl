# Scan swap: every flop becomes its scan twin (DFFHQNxN to SDFHxN), SE on scan_en

source [file join [file dirname [info script]] scan_common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [::scan::port_net $block scan_en]

set swapped 0
set exempted {}
set other_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] eq "BLOCK" || ![$master isSequential] || [string match ICG* $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[::scan::exempt $name]} {
    lappend exempted $name
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    lappend other_flops "$name ($master_name)"
    continue
  }

  # SDFH stores D when SE is low and drives QN like DFFHQN, so the functional netlist keeps
  # its polarity. The new cell takes over the old one's name and nets.
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "no scan twin SDFHx${drive}_ASAP7_75t_$vt for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $other_flops]} {
  utl::error FLW 922 "flops without a scan twin: [lrange $other_flops 0 9]"
}
global_connect
utl::info FLW 923 "scan swap: $swapped flops swapped, [llength $exempted] exempt"
foreach name $exempted {
  utl::info FLW 924 "scan swap: exempt $name"
}
