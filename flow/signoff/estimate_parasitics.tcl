# Estimated parasitics of the top

source flow/pnc/libraries.tcl
read_db $::env(INPUT_DESIGN)
source $::env(SET_RC_TCL)

# Price clock wires on M5, as the clock tree stage does
set_wire_rc -clock -layer $::env(PNC_CTS_WIRE_LAYER)

# Write the estimates for the flat timing of a stage that has not been extracted
estimate_parasitics -placement -spef_file $::env(FLAT_TOP_PARASITICS)
puts "estimate: parasitics of $::env(INPUT_DESIGN) from the placement in $::env(FLAT_TOP_PARASITICS)"
