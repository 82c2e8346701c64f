# Lane libraries

# Read the technology, the three threshold voltages and the macros
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef_file $::env(ADDITIONAL_LEFS) {
  read_lef $lef_file
}

# Read the slow corner
foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}
