# Database of the ECO's layout from its spliced DEF, for the flow's final steps
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
