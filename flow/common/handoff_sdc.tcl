# Stand-alone constraints for hand-off

# Read the technology, the cells and the macros of the level
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef_file $::env(HANDOFF_LEFS) {
  read_lef $lef_file
}
foreach lib_file $::env(HANDOFF_LIBS) {
  read_liberty $lib_file
}
read_def $::env(HANDOFF_DEF)

# Read one mode's constraints against the built tree and write them out expanded
# The written file holds plain SDC commands with the port budgets as numbers, so it needs no helper file.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUTPUT)
puts "handoff: $::env(HANDOFF_OUTPUT) written"
