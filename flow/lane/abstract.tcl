# Lane views for the top

# Read the technology, the macros and one corner's libraries
# A view is written with one corner loaded, because a second corner would give every view the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef_file $::env(ADDITIONAL_LEFS) {
  read_lef $lef_file
}
foreach lib_file $::env(ABSTRACT_LIB_FILES) {
  read_liberty $lib_file
}
puts "abstract: $corner corner, [llength $::env(ABSTRACT_LIB_FILES)] libraries"

# Read the lane
read_db $::env(INPUT_DESIGN)

# Read the constraints against the built tree, without their drivers
# A view would count the clock port's driver into every arc.
set ::env(TIMING_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Read the timer's own settings, so that the views time as the stages and the sign-off timer do
if {[info exists ::env(LAYOUT_TIMING_SETUP)]} {
  source $::env(LAYOUT_TIMING_SETUP)
}

# Read the lane's extracted wires, or estimate them where the stage has none
source $::env(SET_RC_TCL)
if {$::env(LANE_VIEW_PARASITICS) ne ""} {
  read_spef $::env(LANE_VIEW_PARASITICS)
  puts "abstract: parasitics from $::env(LANE_VIEW_PARASITICS)"
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  puts "abstract: parasitics estimated from the placement"
}
report_worst_slack -max
report_worst_slack -min
puts "abstract: worst setup slack [format %.1f [sta::worst_slack -max]] ps, worst hold slack [format %.1f [sta::worst_slack -min]] ps"

# Write the clock arrival at every register and SRAM clock pin, for the top's tree and its clock report
# Arrivals are the rising edge's, late and early, counted from the lane's clock pin.
set arrival_file $::env(RESULTS_DIR)/clock_arrivals.tsv
set stream [open $arrival_file w]
puts $stream "# Clock arrivals inside $::env(DESIGN_NAME), written by flow/lane/abstract.tcl"
puts $stream "pin\tkind\tlate_ps\tearly_ps"
set late_arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF*"] -filter "name == CLK"] {
  set late [get_property $pin arrival_max_rise]

  # List a spare flip-flop apart, without an arrival, and stop if one is clocked
  if {[string match spare_* [get_full_name $pin]]} {
    if {$late > -1e6} {
      error "abstract: spare flip-flop [get_full_name $pin] is clocked"
    }
    puts $stream [format "%s	spare	-	-" [get_full_name $pin]]
    continue
  }
  lappend late_arrivals $late
  puts $stream [format "%s\tregister\t%.2f\t%.2f" [get_full_name $pin] $late [get_property $pin arrival_min_rise]]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
  puts $stream [format "%s\tsram\t%.2f\t%.2f" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $stream
set late_arrivals [lsort -real $late_arrivals]
puts [format "abstract: %d registers clocked %.1f to %.1f ps after the clock pin, mean %.1f ps" \
  [llength $late_arrivals] [lindex $late_arrivals 0] [lindex $late_arrivals end] \
  [expr {[tcl::mathop::+ {*}$late_arrivals] / [llength $late_arrivals]}]]

# Write the abstract and the timing view
# The abstract blocks M1 to M6 over the whole lane, so the top crosses it only on M7 and above.
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
set lib_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $lib_file
puts "abstract: wrote $lib_file and the abstract"
