# Constraints of one level in one mode as the timer reads them, written out port by port

foreach name {LEVEL NETLIST SDC LIBS OUT} {
  if {![info exists ::env(BUDGET_$name)] || $::env(BUDGET_$name) eq ""} {
    puts "FAIL port budgets: BUDGET_$name is not set"
    exit 1
  }
}
foreach path [concat $::env(BUDGET_NETLIST) $::env(BUDGET_SDC) $::env(BUDGET_LIBS)] {
  if {![file isfile $path]} {
    puts "FAIL port budgets: missing $path"
    exit 1
  }
}

foreach library $::env(BUDGET_LIBS) {
  read_liberty $library
}
read_verilog $::env(BUDGET_NETLIST)
link_design $::env(BUDGET_LEVEL)
read_sdc $::env(BUDGET_SDC)
write_sdc -no_timestamp $::env(BUDGET_OUT)
puts "port budgets $::env(BUDGET_LEVEL): $::env(BUDGET_SDC) written to $::env(BUDGET_OUT)"
