# Lane synthesis

set top        $::env(DESIGN_NAME)
set out_dir    $::env(SYNTH_DIR)
set_thread_count $::env(NUM_CORES)

# Read the slow corner, standard cells before macros for the time unit
foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}

# Keep flops to cells that have a scan twin
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# Read the RTL
read_rtl -top $top {*}$::env(VERILOG_FILES)

# Keep unit names on the cells
set_keep_hierarchy -all -across

# Keep registers as written, for sign-off's RTL comparison, unless the level lets synthesis
# remove constant registers and join equal ones (the area revision)
if {$::env(SYNTH_REGISTER_POLICY) eq "keep"} {
  set_register_policy keep
  set_keep_registers
} else {
  set_register_policy $::env(SYNTH_REGISTER_POLICY)
}
set_design_rules -same_polarity

# Give each tied output its own cell, so scan stitching can replace it
set_tie_cells -per_port

# Raise the price of leaky cells to hold the SLVT share down
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Read the functional constraints
read_sdc -read_dir $::env(SYNTH_SDC_READ_DIR) $::env(SDC_FILE)

# Keep every instantiated clock gate, also one that is always open
set clock_gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
puts "synthesis: [llength $clock_gates] instantiated clock gates kept"
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# List the synchronizers, whose stages scan stitching keeps together
set synchronizers [open $out_dir/synchronizers.txt w]
foreach cell [get_cells -hierarchical -quiet -filter {ref_name == synchronizer}] {
  puts $synchronizers [string map {/ .} [get_full_name $cell]]
}
close $synchronizers

# Build the netlist
if {$::env(SYNTH_EFFORT) eq "medium"} {
  synthesize -stages $out_dir/stages
} else {
  synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
}

# Write results
report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate > $out_dir/estimate.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
