# Setup endpoints near failing

# Read the timer's settings and the slow corner
if {[info exists ::env(FLAT_TIMING_SETUP)]} {
  source $::env(FLAT_TIMING_SETUP)
}
foreach lib_file $::env(FLAT_LIB_FILES) {
  read_liberty $lib_file
}

# Time the lane alone with its own constraints, or the top flat with four copies of the lane
# The lane's port budgets take the mean clock arrival while the SDC is read, so its tree is
# timed on its extracted wires first, and the parasitics are read again for the SDC's port loads.
set ::clock_tree_built 1
if {$::env(ENDPOINT_LEVEL) eq "lane"} {
  read_verilog $::env(FLAT_LANE_NETLIST)
  link_design $::env(DESIGN_NAME)
  read_spef $::env(FLAT_LANE_PARASITICS)
  read_sdc $::env(ENDPOINT_CONSTRAINTS)
  set_propagated_clock [all_clocks]
  read_spef $::env(FLAT_LANE_PARASITICS)
  puts "endpoints: $::env(ENDPOINT_CONSTRAINTS) on $::env(FLAT_LANE_NETLIST) alone"
} else {
  read_verilog $::env(FLAT_TOP_NETLIST)
  read_verilog $::env(FLAT_LANE_NETLIST)
  link_design $::env(PNC_DESIGN_NAME)
  set lanes [lsort [lmap lane [get_cells -filter "ref_name == $::env(DESIGN_NAME)"] {get_full_name $lane}]]
  read_spef $::env(FLAT_TOP_PARASITICS)
  foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_PARASITICS)
  }

  # Derate the lanes' SRAMs, which the top's constraints cannot name, as their typical-only view needs
  set lane_srams {}
  foreach cell [get_cells -hierarchical -filter "is_memory"] {
    if {[lsearch -exact $lanes [lindex [split [get_full_name $cell] /] 0]] >= 0} {
      lappend lane_srams $cell
    }
  }
  read_sdc $::env(ENDPOINT_CONSTRAINTS)
  set_timing_derate -early 0.90 -cell_delay $lane_srams
  set_timing_derate -late 1.10 -cell_delay $lane_srams
  set_propagated_clock [all_clocks]
  puts "endpoints: $::env(ENDPOINT_CONSTRAINTS) on $::env(FLAT_TOP_NETLIST) and [llength $lanes] lanes"
}

# Write every setup endpoint below the slack bound, with its startpoint and the launching cell
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(ENDPOINT_SLACK_BOUND) -sort_by_slack]
set file [open $::env(ENDPOINT_OUTPUT) w]
puts $file [join {slack_ps endpoint startpoint start_cell end_cell} \t]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_cell port
  if {![$start is_top_level_port]} {
    set start_cell [get_property [$start instance] ref_name]
  }
  set end_cell port
  if {![$end is_top_level_port]} {
    set end_cell [get_property [$end instance] ref_name]
  }
  puts $file [join [list [format %.1f [expr {[$path slack] * 1e12}]] [get_full_name $end] [get_full_name $start] \
    $start_cell $end_cell] \t]
}
close $file
puts "endpoints: [llength $paths] setup endpoints below $::env(ENDPOINT_SLACK_BOUND) ps in $::env(ENDPOINT_OUTPUT)"
