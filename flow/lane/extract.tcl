# Lane extraction

# Read the technology, the cells, the SRAMs and the routed lane
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef_file $::env(ADDITIONAL_LEFS) {
  read_lef $lef_file
}
read_def $::env(EXTRACT_DEF)

# Give each via layer the platform's resistance, which the technology LEF leaves out
foreach {layer ohms} $::env(PNC_VIA_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF) written"
