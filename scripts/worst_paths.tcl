# Worst setup paths

# Read the views and the final layout at the slow corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef_file $::env(ADDITIONAL_LEFS) {
  read_lef $lef_file
}
foreach lib_file $::env(SLOW_LIB_FILES) {
  read_liberty $lib_file
}
read_def $::env(WORST_PATHS_DEF)
puts "worst paths: read $::env(WORST_PATHS_DEF)"

# Read the parasitics before the constraints
# The port budgets take the mean clock arrival at the registers while the SDC is read, so the
# tree must be timed on its extracted wires by then. The parasitics are read once more after
# the SDC, as the sign-off timer does, so that the SDC's port loads reach every net.
set spef $::env(WORST_PATHS_SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
puts "worst paths: timed with $spef and $::env(SDC_FILE)"

# Give seconds in ps
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# List a path's slack, ends, data arrival, required time, capture clock, setup, stages and launch clock pin
proc path_fields {end} {
  set start [get_property $end startpoint]
  set clock_pin ""
  if {![$start is_top_level_port]} {
    set clock_pin [get_pins -of_objects [$start instance] -filter "is_register_clock == 1"]
  }
  set directions [lmap point [get_property $end points] { get_property [get_property $point pin] direction }]
  list [ps [$end slack]] [get_full_name [get_property $end endpoint]] [get_full_name $start] \
    [ps [$end data_arrival_time]] [ps [$end data_required_time]] [ps [$end target_clk_delay]] [ps [$end margin]] \
    [llength [lsearch -all $directions output]] $clock_pin
}

# Add the launch clock and the data path to a path's fields
# Reading a pin's arrival starts a new search, which frees the paths found before it, so this
# runs only once every path has been read.
proc add_launch {fields} {
  lassign $fields slack endpoint startpoint arrival required capture setup stages clock_pin
  set launch ""
  set data_path $arrival
  if {$clock_pin ne ""} {
    set launch [format %.1f [get_property $clock_pin arrival_max_rise]]
    set data_path [format %.1f [expr {$arrival - $launch}]]
  }
  list $slack $endpoint $startpoint $arrival $required $launch $capture $data_path $setup $stages
}
set path_header {slack_ps endpoint startpoint arrival_ps required_ps launch_clock_ps capture_clock_ps data_path_ps \
  setup_ps stages}

# Find the worst path to each of the worst endpoints
set out $::env(WORST_PATHS_OUT)
set count [expr {[info exists ::env(WORST_PATHS_COUNT)] ? $::env(WORST_PATHS_COUNT) : 10}]
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] < $count} {
  error "worst paths: found [llength $ends] constrained setup endpoints, $count asked for"
}
set rows [lmap end $ends { path_fields $end }]

# Keep the worst path's points
set worst [lindex $ends 0]
set worst_slack [ps [$worst slack]]
set points {}
foreach point [get_property $worst points] {
  set pin [get_property $point pin]
  set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
  lappend points [list [get_full_name $pin] $cell [get_property $pin direction] [get_property $point arrival]]
}

# Write the endpoints
set file [open $out/endpoints.tsv w]
puts $file [join [concat rank $path_header] \t]
set rank 0
foreach row $rows {
  incr rank
  set fields [add_launch $row]
  puts $file [join [concat $rank $fields] \t]
  puts [format "worst paths: %2d %7s ps %s" $rank [lindex $fields 0] [lindex $fields 1]]
  # Start the stage table from the worst path's launch clock
  if {$rank == 1} {
    set previous [lindex $fields 5]
  }
}
close $file

# Write the worst path stage by stage, cell and wire delays apart
set file [open $out/stages.tsv w]
puts $file [join {pin cell cell_ps wire_ps arrival_ps} \t]
foreach point $points {
  lassign $point pin cell direction arrival
  set step [expr {$previous eq "" ? "" : [format %.1f [expr {$arrival - $previous}]]}]
  set cell_delay ""
  set wire_delay ""
  if {$cell ne "port" && $direction eq "output"} {
    set cell_delay $step
  } elseif {$cell ne "port" || $direction eq "output"} {
    set wire_delay $step
  }
  puts $file [join [list $pin $cell $cell_delay $wire_delay [format %.1f $arrival]] \t]
  set previous $arrival
}
close $file

# Report the worst paths in full, with their clock paths
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/paths.rpt
report_tns > $out/summary.txt
report_wns >> $out/summary.txt
report_worst_slack -max -digits 1 >> $out/summary.txt
puts "worst paths: worst slack $worst_slack ps, wrote endpoints.tsv, stages.tsv, paths.rpt and summary.txt in $out"

# Time the endpoints of an earlier run in this layout
if {[info exists ::env(WORST_PATHS_COMPARE)] && $::env(WORST_PATHS_COMPARE) ne ""} {
  set earlier [open $::env(WORST_PATHS_COMPARE)]
  gets $earlier
  set file [open $out/compare.tsv w]
  puts $file [join [concat earlier_slack_ps difference_ps $path_header] \t]
  set compared 0
  while {[gets $earlier line] >= 0} {
    lassign [split $line \t] rank earlier_slack endpoint
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $endpoint]
    }
    if {[llength $pins] != 1} {
      error "worst paths: endpoint $endpoint of $::env(WORST_PATHS_COMPARE) is not in this layout"
    }
    set here [lindex [find_timing_paths -path_delay max -to $pins -endpoint_path_count 1] 0]
    if {$here eq ""} {
      error "worst paths: endpoint $endpoint has no constrained setup path in this layout"
    }
    set fields [add_launch [path_fields $here]]
    set difference [format %.1f [expr {[lindex $fields 0] - $earlier_slack}]]
    puts $file [join [concat $earlier_slack $difference $fields] \t]
    puts [format "worst paths: %s %s ps there, %s ps here" $endpoint $earlier_slack [lindex $fields 0]]
    incr compared
  }
  close $earlier
  close $file
  if {$compared == 0} {
    error "worst paths: no endpoint read from $::env(WORST_PATHS_COMPARE)"
  }
}
