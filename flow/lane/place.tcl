# Lane global placement

source flow/lane/libraries.tcl
read_db $::env(INPUT_DESIGN)

# Read the constraints, noting every object that they name and the design lacks
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]

source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Place once for the scan order
global_placement -timing_driven -density $::env(PLACE_DENSITY)
puts "place: first global placement done"

# Stitch the chains
source flow/lane/scan_stitch.tcl
global_connect

# Place again from there
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
puts "place: second global placement done"

# Repair slew, capacitance and fanout, which also buffers scan_en
estimate_parasitics -placement
repair_design

# Legalize into the rows
detailed_placement
global_connect

# Report timing on estimated wires
report_worst_slack -max
report_tns
puts "place: worst setup slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"

# Save the stage
write_db      $::env(RESULTS_DIR)/$::env(DESIGN_NAME).placed.odb
write_def     $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v

# Hold the result to the flow's own checks
source flow/lane/checks.tcl
file rename -force $::env(RESULTS_DIR)/$::env(DESIGN_NAME).placed.odb $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
