# Top routing

source flow/pnc/corners.tcl
source flow/pnc/reports.tcl
source flow/pnc/stage_end.tcl
source flow/pnc/port_delay.tcl
read_db $::env(INPUT_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(PNC_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
source $::env(PNC_LAYER_RC)
set_wire_rc -clock -layer $::env(PNC_CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set cells_before [llength [get_cells *]]

# Return the overflowing gcell edges that the last global route marked, and clear the marks
proc take_overflow {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  set overflow [$category getMarkerCount]
  odb::dbMarkerCategory_destroy $category
  return $overflow
}

# Route globally on M2 to M7, clocks from M4
# The lanes block M1 to M6 in their abstract, so nets cross them only on M7.
set_routing_layers -signal $::env(PNC_MIN_ROUTING_LAYER)-$::env(PNC_MAX_ROUTING_LAYER) \
  -clock $::env(PNC_MIN_CLOCK_LAYER)-$::env(PNC_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(PNC_MIN_ROUTING_LAYER)-$::env(PNC_MAX_ROUTING_LAYER) $::env(PNC_ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M7 $::env(PNC_M7_ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: global route with [take_overflow] overflowing gcell edges"
report_corners "route: global"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair timing on the global routes, then legalize and route the changes again
# Slew, capacitance and fanout meet their limits here, so they are not repaired again: that
# repair would buffer some 4,500 nets over the lanes that break no limit and crowd the channels.
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $::env(PNC_SETUP_SLACK_MARGIN)
if {[info exists ::env(PNC_PORT_DELAY_PORTS)] && $::env(PNC_PORT_DELAY_PORTS) ne ""} {
  delay_ports route -global_routing
}
repair_timing -hold -hold_margin $::env(PNC_HOLD_SLACK_MARGIN) -max_buffer_percent $::env(PNC_HOLD_MAX_BUFFER_PERCENT)

# Repair the hold of scan_en's own paths on the global routes, with the clock tree stage's settings
# Only the paths from the ports are timed for hold in this repair. Freeing scan_en for a repair of every
# path cost the lanes' setup here, and the register bridge's enables lost 14 ps of hold from the clock tree
# stage to the extraction, which left 0.1 ps at FF in the area top.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [all_registers]
repair_timing -hold -hold_margin $::env(PNC_HOLD_SLACK_MARGIN) -max_buffer_percent $::env(PNC_HOLD_MAX_BUFFER_PERCENT)
unset_path_exceptions -hold -from [all_registers]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
set overflow [take_overflow]
report_corners "route: repaired"
puts "route: [expr {[llength [get_cells *]] - $cells_before}] cells added by repair on the global routes"
write_db $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).global.odb

# Stop before detailed routing on any overflow
puts "route: global route after repair with $overflow overflowing gcell edges"
if {$overflow > 0} {
  error "route: global route overflows on $overflow gcell edges, see $::env(RESULTS_DIR)/congestion_repaired.rpt"
}

# Check antennas on the global routes
# The ASAP7 technology LEF has no antenna rules, so this finds nothing to repair.
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/antenna_global.rpt]
puts "route: $antennas antenna violations on the global routes"

# Route in detail
set markers [route_in_detail]
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt]
puts "route: detailed route done, $markers router violations, $antennas antenna violations"

# Save the stage before extraction
save_stage

# Time the routed top on extracted wires
extract_and_report "route"
