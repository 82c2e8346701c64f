# Top global placement

source flow/pnc/libraries.tcl
read_db $::env(INPUT_DESIGN)
read_sdc $::env(PNC_SDC)

source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(PNC_MIN_ROUTING_LAYER)-$::env(PNC_MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Place once for the scan order, the lanes and SRAMs fixed where the floorplan put them
global_placement -timing_driven -density $::env(PNC_PLACE_DENSITY)
puts "place: first global placement done"

# Stitch the top's chains
source flow/pnc/scan_stitch.tcl
global_connect

# Place again from there
global_placement -incremental -timing_driven -density $::env(PNC_PLACE_DENSITY)
puts "place: second global placement done"

# Buffer every input and output port, so that no port meets logic directly
# Setup repair takes out a port buffer that costs time unless it is kept, and it took out four.
buffer_ports -inputs -outputs

# Buffer scan_en at its pin too, because buffer_ports leaves out a port under case analysis, and the
# repair of limits then drove the enable's whole tree from the pin over a long wire
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pin_box [[$block findBTerm scan_en] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
insert_buffer -net [get_nets scan_en] -buffer_cell $::env(PNC_SCAN_ENABLE_BUFFER) -location [list $pin_x $pin_y] \
  -buffer_name scan_en_port -net_name scan_en_port
set input_nets [get_nets -of_objects [all_inputs -no_clocks]]
set output_nets [get_nets -of_objects [all_outputs]]
set port_buffers [get_cells -of_objects [concat \
  [get_pins -of_objects $input_nets -filter "direction == input"] \
  [get_pins -of_objects $output_nets -filter "direction == output"]]]
set_dont_touch $port_buffers
puts "place: [llength $port_buffers] port buffers kept"
global_connect

# Repair slew, capacitance and fanout
# The functional constraints hold scan_en at 0, and the repair leaves a port under case analysis alone unless told.
estimate_parasitics -placement
repair_design -case_ports

# Repair setup on the estimated wires
# A net that crosses a lane can have buffers only at the lane's edges, which the repair of limits alone does not weigh.
repair_timing -setup -skip_pin_swap
global_connect

# Legalize, then place the spare pool on free sites where the registers now stand
# A first global placement puts some registers over the lanes, so the pool waits for legal places.
detailed_placement
source flow/common/spare_pool.tcl
global_connect
check_placement -verbose
puts "place: legal placement"
foreach supply {VDD VSS} {
  check_power_grid -net $supply
}

# Report timing on estimated wires
estimate_parasitics -placement
report_worst_slack -max
report_tns
puts "place: worst setup slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"

# Save the stage
write_db      $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).odb
write_def     $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).def
write_verilog $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).v
