# Top synthesis

set top     $::env(PNC_DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(NUM_CORES)

# Read the slow corner, standard cells before macros
foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}
read_liberty $::env(PNC_MACRO_LIB)

# Keep flops to cells that have a scan twin, and the reset synchronizers' asynchronous ones
set_dont_use $::env(PNC_SYNTH_DONT_USE_CELLS)

# Read the RTL, the lanes as black boxes with their ports
read_rtl -top $top -blackbox pnc_lane {*}$::env(PNC_VERILOG_FILES)

# Keep registers as written, for sign-off's RTL comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Give each tied output its own cell, so scan stitching can replace it
set_tie_cells -per_port

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(PNC_SDC)

# Keep every instantiated clock gate
set clock_gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
puts "synthesis: [llength $clock_gates] instantiated clock gates kept"
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# Build the netlist
synthesize -stages $out_dir/stages

# Write results
report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
write_netlist -flat -paths $out_dir/$top.v
