# Lane final layout

source flow/lane/corners.tcl
source flow/lane/reports.tcl
read_db $::env(INPUT_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# Fill every gap in the rows with plain filler cells
# Decap cells are left out, because added after routing they can break spacing to wires.
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $::env(RESULTS_DIR)/placement.rpt
puts "final: rows filled with [llength [get_cells -filter "ref_name =~ FILLER*"]] filler cells"

# Check the wires once more
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt]
puts "final: $antennas antenna violations"

# Save the final database, DEF and netlist before extraction
write_db      $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def     $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog -remove_cells $fillers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/$::env(DESIGN_NAME).power.v
puts "final: database, DEF and netlists written"

# Time the final lane on extracted wires
# OpenROAD extracts, because its resistor network is the one that the sign-off timer reads. The
# layout tool's own extraction put 9.8% more capacitance on the lane's nets, which cost the ECO's
# weighted sum 16 ps in flat timing against the lane's own sign-off.
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
exec openroad -exit -no_splash -threads $::env(NUM_CORES) flow/lane/extract.tcl >& $::env(RESULTS_DIR)/extract.log
puts "final: extracted in OpenROAD, log in $::env(RESULTS_DIR)/extract.log"
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
}
report_corners "final"
report_clock_arrivals "final"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
puts "final: [llength [get_cells -filter "ref_name !~ FILLER* && ref_name !~ TAPCELL*"]] cells without fillers and taps"
