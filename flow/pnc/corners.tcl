# Top corners

# Read the technology, the three threshold voltages, the SRAMs and the lane's abstract
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef_file $::env(ADDITIONAL_LEFS) {
  read_lef $lef_file
}
read_lef $::env(PNC_MACRO_LEF)
read_lef $::env(PNC_LANE_LEF)

# Read the slow and the fast corner, each with the reorder SRAMs' typical view and the lane's view of that corner
# The SDC derates the SRAMs by 10% both ways, since they have no corner views of their own.
define_corners slow fast
foreach lib_file $::env(WC_NLDM_LIB_FILES) {
  read_liberty -corner slow $lib_file
}
read_liberty -corner slow $::env(PNC_MACRO_LIB)
read_liberty -corner slow $::env(PNC_LANE_LIB)
foreach lib_file $::env(BC_NLDM_LIB_FILES) {
  read_liberty -corner fast $lib_file
}
read_liberty -corner fast $::env(PNC_MACRO_LIB)
read_liberty -corner fast $::env(PNC_LANE_FAST_LIB)
puts "corners: lane views $::env(PNC_LANE_LIB) and $::env(PNC_LANE_FAST_LIB)"

# Read the timer's own settings
if {[info exists ::env(LAYOUT_TIMING_SETUP)]} {
  source $::env(LAYOUT_TIMING_SETUP)
}
