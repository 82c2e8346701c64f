# Lane routing

source flow/lane/corners.tcl
source flow/lane/reports.tcl
read_db $::env(INPUT_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Route globally on M2 to M6, clocks from M4
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "route: global"

# Repair on the global routes, then legalize and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners "route: repaired"
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).global.odb

# Stop before detailed routing unless setup is within 2% of the period and hold is met
# Detailed routing takes most of the stage, and gains back little of a real miss.
set period [get_property [get_clocks $::env(CLOCK_PORT)] period]
set setup_slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold_slack  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
if {$setup_slack < -0.02 * $period || $hold_slack < 0} {
  error [format "route: setup %.1f ps or hold %.1f ps is too far off to route in detail" $setup_slack $hold_slack]
}

# Check antennas on the global routes
# The ASAP7 technology LEF has no antenna rules, so this finds nothing to repair.
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/antenna_global.rpt]
puts "route: $antennas antenna violations on the global routes"

# Route in detail
detailed_route -output_drc $::env(RESULTS_DIR)/drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set report [open $::env(RESULTS_DIR)/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt]
puts "route: detailed route done, $markers router violations, $antennas antenna violations"

# Save the stage before extraction
write_db  $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def

# Time the routed lane on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
}
report_corners "route: extracted"
report_clock_arrivals "route: extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
