# Top slew ECO on the routed database

source flow/pnc/corners.tcl
source flow/pnc/reports.tcl
source flow/pnc/stage_end.tcl
read_db $::env(INPUT_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(PNC_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
source $::env(PNC_LAYER_RC)
set_dont_use $::env(DONT_USE_CELLS)

# Read the routed top's extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PNC_ECO_PARASITICS)
}

# Time the scan enable's nets too
# The constraints hold scan_en constant, which leaves the slews of its buffer tree untimed here,
# while the sign-off timer times them: the tree's branch to a reorder clock gate reached 345 ps.
unset_case_analysis [get_ports scan_en]

# Find the nets with a pin above the slew guard
# The routed top's wires come from the same extraction as the sign-off timer's, so the guard only keeps a
# small margin below the limit. The guard stays in this session and is not written out.
set_max_transition $::env(PNC_ECO_SLEW_GUARD) [current_design]
sta::with_output_to_variable report { report_check_types -max_slew -violators }
set nets {}
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin slew]} {
    # A port's own net is named after the port
    if {[llength [get_pins -quiet $pin]]} {
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    } else {
      set net [[[ord::get_db_block] findBTerm $pin] getNet]
      set net [$net getName]
    }
    puts "eco: $pin at $slew ps on net $net"
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
puts "eco: [llength $nets] nets above the guard of $::env(PNC_ECO_SLEW_GUARD) ps"
set_case_analysis 0 [get_ports scan_en]

# Buffer each such net halfway from its driver to its farthest load
global_route -start_incremental
set block [ord::get_db_block]
foreach name $nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found driver_x driver_y
  } elseif {[llength [$net getBTerms]] == 1} {
    set pin_box [[$net getBTerms] getBBox]
    set driver_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set driver_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  } else {
    error "eco: net $name has no driving cell pin and no single port"
  }
  set farthest 0
  set target [list $driver_x $driver_y]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set target [list $x $y]
    }
  }
  set units [$block getDbUnitsPerMicron]
  set middle_x [expr {($driver_x + [lindex $target 0]) / 2.0 / $units}]
  set middle_y [expr {($driver_y + [lindex $target 1]) / 2.0 / $units}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set buffer [insert_buffer -net [get_nets $name] -buffer_cell $::env(PNC_ECO_BUFFER) -location [list $middle_x $middle_y] \
    -buffer_name eco_slew -net_name eco_slew]
  puts [format "eco: %s buffered at (%.2f, %.2f) um, %.1f um from its driver to its farthest load" \
    $name $middle_x $middle_y [expr {$farthest / double($units)}]]
}
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt

# Route the changed nets in detail
set markers [route_in_detail]
puts "eco: detailed route done, $markers router violations"
if {$markers > 0} {
  error "eco: $markers router violations, see $::env(RESULTS_DIR)/drc.rpt"
}

# Save the stage before extraction
save_stage

# Time the changed top on extracted wires, with the guard still set
extract_and_report "eco"
puts "eco: [sta::max_slew_violation_count] pins above the guard after the change"
