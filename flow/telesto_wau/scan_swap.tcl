# Scan swap of the top's own flops (DFFHQNxN to SDFHxN), SE on scan_en

source [file join [file dirname [info script]] scan_rules.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [::scan::port_net $block scan_en]

set swapped 0
set exempted {}
set unswappable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[::scan::exempt $name]} {
    lappend exempted "$name ($master_name)"
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    lappend unswappable "$name ($master_name)"
    continue
  }

  # SDFH samples D while SE is low and drives QN as DFFHQN does, so the function keeps its polarity
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 7141 "No scan twin SDFHx${drive}_ASAP7_75t_$vt for $name."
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

if {[llength $unswappable]} {
  utl::error FLW 7142 "Flops without a scan twin that no exemption covers: [lrange $unswappable 0 9]"
}
global_connect
utl::info FLW 7143 "Scan swap: $swapped flops swapped, [llength $exempted] exempt."
foreach name $exempted {
  utl::info FLW 7144 "Scan swap: exempt $name"
}
