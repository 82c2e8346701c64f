# Lane clock tree

source flow/lane/corners.tcl
source flow/lane/reports.tcl
read_db $::env(INPUT_DESIGN)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Price clock wires on M5
# The platform's clock wire values are about 51 ohm/um, nearly three times M5's, and
# would make the tree's estimated delays far too long.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# Buffer the input ports
# Sign-off requires a buffer between each switching port and its logic. The outputs
# already leave through the inverters after the registers' QN pins.
set cells_before [llength [get_cells *]]
buffer_ports -inputs -buffer_cell [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
detailed_placement
puts "cts: [expr {[llength [get_cells *]] - $cells_before}] input ports buffered"

# Take the SRAM clock gates off the clock net
# Each SRAM is clocked through a gate of its own. The tree builder would put the gates on a
# tree of their own, clocked well ahead of the registers, so they are hung on the register
# tree once it stands.
set block [ord::get_db_block]
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName] is clocked by [$gate getName], not by a clock gate"
    }
    lappend sram_gates [list $pin $gate]
    [$gate findITerm CLK] disconnect
  }
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off the clock net"

# Build the register tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the buffers of the ungated tree that drive register clock pins
# The walk stops at the clock gates, so that no SRAM is clocked through a unit's gate.
set leaf_buffers {}
set nets [list [$block findNet $::env(CLOCK_PORT)]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set drives_registers 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^BUF} $master_name] && [[$term getMTerm] getName] eq "A"} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[regexp {^SDF} $master_name]} {
      set drives_registers 1
    }
  }
  set driver [$net getFirstOutput]
  if {$drives_registers && $driver ne "NULL"} {
    lappend leaf_buffers [$driver getInst]
  }
}
puts "cts: [llength $leaf_buffers] buffers of the ungated tree drive registers"

# Hang each SRAM gate three levels above the nearest such buffer, with a buffer of its own behind it
# An SRAM clock pin loads as much as 40 register clock pins, so the gate drives a strong
# buffer beside the pin. The gate adds about 37 ps at the slow corner, a little less than a
# level of the tree (41 to 52 ps). Fed from three levels above the registers' buffers, the
# macro is clocked about one stage ahead of the registers around it, inside the skew window.
# That gives its inputs part of the 50 ps of hold that they need, and costs the read path nothing.
set sram_buffer_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set index 0
foreach entry $sram_gates {
  lassign $entry pin gate
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set tap_net [[$nearest findITerm A] getNet]
  for {set level 0} {$level < 2} {incr level} {
    set tap_driver [$tap_net getFirstOutput]
    if {$tap_driver ne "NULL"} {
      set tap_net [[[$tap_driver getInst] findITerm A] getNet]
    }
  }
  [$gate findITerm CLK] connect $tap_net
  set gated_net [$pin getNet]
  $pin disconnect
  set buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  $gated_net setSigType CLOCK
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked from %s through %s and %s" [[$pin getInst] getName] [$tap_net getName] \
    [$gate getName] [$buffer getName]]
  incr index
}
detailed_placement
global_connect
estimate_parasitics -placement

report_cts
report_clock_arrivals cts

# Time the ports against the built tree
# The constraints count port budgets from the mean clock arrival at the registers, which
# exists only once the tree is built, so they are read again with the tree marked built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: constraints read again against the built tree"

# Repair slew and capacitance, then setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
if {$::env(RECOVER_POWER_PERCENT) > 0} {
  repair_timing -recover_power $::env(RECOVER_POWER_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
  puts "cts: power recovered on $::env(RECOVER_POWER_PERCENT)% of the paths with positive slack"
}
set buffers_before [llength [get_cells -filter "ref_name =~ BUF*"]]
# Free scan_en for the hold repair, because the shift mode times its paths to the scan flip-flops and
# the clock gates' test enables with the same minimum input delay, and hold does not depend on the period
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]
set hold_buffers [expr {[llength [get_cells -filter "ref_name =~ BUF*"]] - $buffers_before}]
puts "cts: hold repair added $hold_buffers buffers"

# Legalize the new cells
detailed_placement
global_connect
estimate_parasitics -placement

# Report timing at each corner
report_corners cts
report_clock_arrivals cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
puts "cts: [llength [get_cells *]] instances, [llength [get_cells -filter "ref_name =~ fakeram*"]] of them SRAMs"

# Save the stage
write_db      $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def     $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
write_sdc     $::env(RESULTS_DIR)/$::env(DESIGN_NAME).sdc
