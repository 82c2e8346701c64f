# Lane views for the top

# Read the technology, the macros and one corner's libraries
# A view is written with one corner loaded, because a second corner would give every view the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef_file $::env(ADDITIONAL_LEFS) {
  read_lef $lef_file
}
foreach lib_file $::env(ABSTRACT_LIB_FILES) {
  read_liberty $lib_file
}
puts "abstract: $corner corner, [llength $::env(ABSTRACT_LIB_FILES)] libraries"

# Read the lane
read_db $::env(INPUT_DESIGN)

# Read the constraints without their drivers, which a view would count into every arc
set ::env(TIMING_VIEWS) 1
read_sdc $::env(SDC_FILE)

# Estimate the wires as the stage left them
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
puts "abstract: worst setup slack [format %.1f [sta::worst_slack -max]] ps, worst hold slack [format %.1f [sta::worst_slack -min]] ps"

# Write the abstract and the timing view
# The abstract blocks M1 to M6 over the whole lane, so the top crosses it only on M7 and above.
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
set lib_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $lib_file
puts "abstract: wrote $lib_file and the abstract"
