# Lane ECO routing and final layout

source flow/lane/corners.tcl
source flow/lane/reports.tcl
read_db $::env(INPUT_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set start_time [clock seconds]

# Route the changed nets in detail, again from the wires left while violations remain
# A call that stops with violations says that a further one goes on from its wires.
for {set round 1} {$round <= 3} {incr round} {
  detailed_route -output_drc $::env(RESULTS_DIR)/drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set report [open $::env(RESULTS_DIR)/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  puts "eco: detailed route, call $round: $markers router violations"
  if {$markers == 0} {
    break
  }
}
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt]
puts "eco: detailed route done, $markers router violations, $antennas antenna violations"
if {$markers > 0} {
  error "eco: $markers router violations"
}
global_connect
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose -report_file_name $::env(RESULTS_DIR)/placement.rpt

# Save the ECO lane, DEF and netlists before extraction
write_db      $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def     $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog -remove_cells $fillers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/$::env(DESIGN_NAME).power.v
puts "eco: database, DEF and netlists written"

# Time the ECO lane on extracted wires
# OpenROAD extracts, because its resistor network is the one that the sign-off timer reads. The
# layout tool's own extraction put 9.8% more capacitance on the lane's nets, which cost the ECO's
# weighted sum 16 ps in flat timing against the lane's own sign-off.
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
exec openroad -exit -no_splash -threads $::env(NUM_CORES) flow/lane/extract.tcl >& $::env(RESULTS_DIR)/extract.log
puts "eco: extracted in OpenROAD, log in $::env(RESULTS_DIR)/extract.log"
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
}
report_corners "eco: final"
report_clock_arrivals "eco: final"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
puts "eco: [llength [get_cells -filter "ref_name !~ FILLER* && ref_name !~ TAPCELL*"]] cells without fillers and taps"
puts "eco: routing and final layout done in [expr {[clock seconds] - $start_time}] s"
