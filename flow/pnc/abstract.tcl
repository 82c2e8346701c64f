# Top views for chip integration

# Read the technology, the macros, and one corner's libraries with the lane's view of that corner
# A view is written with one corner loaded, because a second corner would give every view the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef_file $::env(ADDITIONAL_LEFS) {
  read_lef $lef_file
}
read_lef $::env(PNC_MACRO_LEF)
read_lef $::env(PNC_LANE_LEF)
foreach lib_file $::env(ABSTRACT_LIB_FILES) {
  read_liberty $lib_file
}
puts "abstract: $corner corner, [llength $::env(ABSTRACT_LIB_FILES)] libraries"

# Read the final top
read_db $::env(INPUT_DESIGN)

# Read the constraints against the built tree, without their drivers
# A view would count the clock port's driver into every arc.
set ::env(TIMING_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(PNC_SDC)
set_propagated_clock [all_clocks]

# Read the timer's own settings, so that the views time as the stages and the sign-off timer do
if {[info exists ::env(LAYOUT_TIMING_SETUP)]} {
  source $::env(LAYOUT_TIMING_SETUP)
}

# Read the top's extracted wires
read_spef $::env(PNC_VIEW_PARASITICS)
puts "abstract: parasitics from $::env(PNC_VIEW_PARASITICS)"
puts "abstract: worst setup slack [format %.1f [sta::worst_slack -max]] ps, worst hold slack [format %.1f [sta::worst_slack -min]] ps"

# Write the abstract and the timing view
# The abstract blocks M1 to M7 over the whole die, and its supply pins are the M9 straps.
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).lef
set lib_file $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(PNC_DESIGN_NAME)_$corner -cell_name $::env(PNC_DESIGN_NAME) $lib_file
puts "abstract: wrote $lib_file and the abstract"
