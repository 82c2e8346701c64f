# Top libraries

# Read the technology, the three threshold voltages, the SRAMs and the lane's abstract
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef_file $::env(ADDITIONAL_LEFS) {
  read_lef $lef_file
}
read_lef $::env(PNC_MACRO_LEF)
read_lef $::env(PNC_LANE_LEF)

# Read the slow corner, the reorder SRAMs and the lane's slow view
foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}
read_liberty $::env(PNC_MACRO_LIB)
read_liberty $::env(PNC_LANE_LIB)
puts "libraries: lane views $::env(PNC_LANE_LEF) and $::env(PNC_LANE_LIB)"
