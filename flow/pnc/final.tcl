# Top final layout

source flow/pnc/corners.tcl
source flow/pnc/reports.tcl
source flow/pnc/stage_end.tcl
read_db $::env(INPUT_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(PNC_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
source $::env(PNC_LAYER_RC)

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

# Save the final database, DEF and netlists before extraction
save_stage
write_verilog -remove_cells $fillers $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).v
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).power.v
write_sdc     $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).sdc
puts "final: database, DEF, netlists and constraints written"

# Time the final top on extracted wires
extract_and_report "final"
puts "final: [llength [get_cells -filter "ref_name !~ FILLER* && ref_name !~ TAPCELL*"]] cells without fillers and taps"
