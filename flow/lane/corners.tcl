# Lane corners

# Read the technology, the three threshold voltages and the macros
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef_file $::env(ADDITIONAL_LEFS) {
  read_lef $lef_file
}

# Read the slow and the fast corner, each with the SRAMs' typical view
# The SDC derates the SRAMs by 10% both ways, since they have no corner views of their own.
define_corners slow fast
foreach lib_file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib_file
}
foreach lib_file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib_file
}

# Read the timer's own settings
if {[info exists ::env(LAYOUT_TIMING_SETUP)]} {
  source $::env(LAYOUT_TIMING_SETUP)
}
