# Top clock tree

source flow/pnc/corners.tcl
source flow/pnc/reports.tcl
source flow/pnc/port_delay.tcl
read_db $::env(INPUT_DESIGN)
read_sdc $::env(PNC_SDC)
source $::env(SET_RC_TCL)
source $::env(PNC_LAYER_RC)
set_routing_layers -signal $::env(PNC_MIN_ROUTING_LAYER)-$::env(PNC_MAX_ROUTING_LAYER) \
  -clock $::env(PNC_MIN_CLOCK_LAYER)-$::env(PNC_MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set cells_before [llength [get_cells *]]

# Price clock wires on M5
# The platform's clock wire values are about 51 ohm/um, nearly three times M5's, and
# would make the estimated delays of the trunk far too long.
set_wire_rc -clock -layer $::env(PNC_CTS_WIRE_LAYER)
estimate_parasitics -placement

# Find the point at a distance along a path of points, in um
proc point_along {points distance} {
  set start [lindex $points 0]
  foreach end [lrange $points 1 end] {
    set length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    if {$distance <= $length && $length > 0} {
      set share [expr {$distance / $length}]
      return [list [expr {[lindex $start 0] + $share * ([lindex $end 0] - [lindex $start 0])}] \
                   [expr {[lindex $start 1] + $share * ([lindex $end 1] - [lindex $start 1])}]]
    }
    set distance [expr {$distance - $length}]
    set start $end
  }
  return $start
}

# Lay buffers along a path, one at its start and then at even steps up to its end, and return the last one's net
proc add_clock_chain {name input_net points} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(PNC_TRUNK_BUFFER)]
  set length 0.0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  set steps [expr {int(ceil($length / $::env(PNC_TRUNK_STEP)))}]
  set net $input_net
  for {set index 0} {$index <= $steps} {incr index} {
    set distance [expr {$steps == 0 ? 0.0 : $length * $index / $steps}]
    lassign [point_along $points $distance] x y
    set buffer [odb::dbInst_create $block $master "clkbuf_${name}_$index"]
    set output [odb::dbNet_create $block "clknet_${name}_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  puts [format "cts: %s chain of %d buffers over %.1f um, to (%.2f, %.2f)" $name [expr {$steps + 1}] $length $x $y]
  return $net
}

# Take every sink off the clock net
# Each reorder SRAM is clocked through a gate of its own, found by the macro behind it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet $::env(PNC_CLOCK_PORT)]
set lane_pins {}
set sram_pins {}
set sram_gates [dict create]
set gate_pins {}
set register_pins {}
foreach term [$clock_net getITerms] {
  set master [[$term getInst] getMaster]
  if {[$master getName] eq "pnc_lane"} {
    lappend lane_pins $term
  } elseif {[string match ICG* [$master getName]]} {
    set macro_pin ""
    foreach load [[[[$term getInst] findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set macro_pin $load
      }
    }
    if {$macro_pin eq ""} {
      lappend gate_pins $term
    } else {
      lappend sram_pins $macro_pin
      dict set sram_gates $macro_pin [$term getInst]
    }
  } elseif {[$master isBlock]} {
    error "cts: [[$term getInst] getName] is clocked without a clock gate"
  } else {
    lappend register_pins $term
  }
}
foreach term [concat $lane_pins $gate_pins $register_pins] {
  $term disconnect
}
dict for {macro_pin gate} $sram_gates {
  [$gate findITerm CLK] disconnect
}
puts "cts: [llength $lane_pins] lane, [llength $sram_pins] SRAM gate, [llength $gate_pins] gate and [llength $register_pins] register clock pins taken off $::env(PNC_CLOCK_PORT)"

# Return the middle of a list of pins, in um
proc pins_middle {terms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    set sum_x [expr {$sum_x + double($x) / $dbu}]
    set sum_y [expr {$sum_y + double($y) / $dbu}]
  }
  return [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
}

# Pair the lane clock pins by the channel that they face
# Two lanes that face one channel have their clock pins a channel's width apart.
set pairs {}
foreach term $lane_pins {
  lassign [pins_middle [list $term]] x y
  set found -1
  foreach index [lsearch -all $pairs *] {
    lassign [pins_middle [lindex $pairs $index]] pair_x pair_y
    if {abs($x - $pair_x) + abs($y - $pair_y) < 2 * $::env(PNC_LANE_CHANNEL)} {
      set found $index
    }
  }
  if {$found < 0} {
    lappend pairs [list $term]
  } else {
    lset pairs $found [concat [lindex $pairs $found] [list $term]]
  }
}
set pair_middles [lmap pair $pairs {pins_middle $pair}]
puts "cts: [llength $pairs] pairs of lane clock pins at [join [lmap middle $pair_middles {format (%.2f,%.2f) {*}$middle}] {, }]"

# Return 1 if an upright run at x between two heights crosses a lane
proc crosses_lane {x y_from y_to} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "pnc_lane"} {
      continue
    }
    set box [$inst getBBox]
    if {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax] &&
        max($y_from, $y_to) * $dbu > [$box yMin] && min($y_from, $y_to) * $dbu < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Put the split at the middle of the pairs, or on the trunk where an upright run from there would cross a lane
# Each branch runs upright from the split to its pair's height, then along the pair's channel to its middle,
# so that every branch has the same length and its buffers stand on rows.
lassign [pins_middle $lane_pins] split_x split_y
set ys [lmap middle $pair_middles {lindex $middle 1}]
set split_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
foreach middle $pair_middles {
  if {[crosses_lane $split_x $split_y [lindex $middle 1]]} {
    set split_x $::env(PNC_TRUNK_X)
  }
}
puts [format "cts: split at (%.2f, %.2f)" $split_x $split_y]

# Run the trunk from the clock pin up the west column, and along a channel to the split
set port_box [lindex [[lindex [[$block findBTerm $::env(PNC_CLOCK_PORT)] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set row_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 0.3}]
set trunk_net [add_clock_chain trunk $clock_net [list \
  [list $pin_x $row_y] [list $::env(PNC_TRUNK_X) $row_y] [list $::env(PNC_TRUNK_X) $split_y] [list $split_x $split_y]]]

# Branch to each pair, ending between its two lane clock pins
set branch_ends {}
set index 0
foreach pair $pairs middle $pair_middles {
  lassign $middle end_x end_y
  set branch_net [add_clock_chain lanes[incr index] $trunk_net \
    [list [list $split_x $split_y] [list $split_x $end_y] [list $end_x $end_y]]]
  foreach term $pair {
    $term connect $branch_net
  }
  lappend branch_ends [[$branch_net getFirstOutput] getInst]
}

# Tap the top's own registers at the split
set top_net [add_clock_chain top $trunk_net [list [list $split_x $split_y]]]
foreach term $register_pins {
  $term connect $top_net
}

# Run a branch from the split to the reorder clock gates
# A gated register sits behind the gate and a tree of its own, so the gates are clocked
# ahead of the top's tree, from the split, and padded later to meet it.
lassign [pins_middle $gate_pins] gate_x gate_y
set gate_net [add_clock_chain gates $trunk_net [list [list $split_x $split_y] [list $gate_x $split_y] [list $gate_x $gate_y]]]
foreach term $gate_pins {
  $term connect $gate_net
}
detailed_placement
global_connect
estimate_parasitics -placement

# Build the trees of the top's registers, behind the tap and each clock gate, and of reg_clk
# The gates' own nets are listed, because the tree builder leaves an unlisted net behind a gate
# as it stands. The trees are built as short as they can be, and balanced by the pads below.
set gated_nets {}
foreach term $gate_pins {
  lappend gated_nets [[[$term getInst] findITerm GCLK] getNet]
}
set tree_nets [lmap net [concat [list $top_net] $gated_nets] {$net getName}]
lappend tree_nets [get_name [get_nets -of_objects [get_ports reg_clk]]]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $::env(PNC_CTS_BUFFERS) -root_buf $::env(PNC_CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(PNC_CTS_CLUSTER_SIZE) -max_skew $::env(PNC_CTS_MAX_SKEW) -no_tree_balance
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: trees built on [llength $tree_nets] nets"

# Return the register clock pins that a net reaches through the buffers of its tree
# The walk stops at the clock gates.
proc tree_registers {root_net} {
  set registers {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^BUF} $master_name] && [[$term getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master_name] && [[$term getMTerm] getName] eq "CLK"} {
        lappend registers [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $registers
}

# Run a branch from the gates to each row of reorder SRAMs, up and down the pin channel beside the lanes
# The SRAMs are clocked ahead of the registers around them, inside the skew window, which
# gives their inputs part of the 50 ps of hold that they need and costs the read path nothing.
set sram_west [tcl::mathfunc::min {*}[lmap term $sram_pins {[[$term getInst] getBBox] xMin}]]
set channel_x [expr {double($sram_west) / $dbu - $::env(PNC_MACRO_PIN_CHANNEL) / 2.0}]
set sram_ends {}
foreach row {south north} {
  set row_pins {}
  foreach term $sram_pins {
    lassign [pins_middle [list $term]] x y
    if {($y < $gate_y) == ($row eq "south")} {
      lappend row_pins $term
    }
  }
  lassign [pins_middle $row_pins] row_x row_y
  set sram_net [add_clock_chain sram_$row $gate_net [list [list $gate_x $gate_y] [list $channel_x $gate_y] [list $channel_x $row_y]]]

  # Feed the row's gates from ahead of the chain's last buffer
  # A gate adds about as much delay as a chain buffer, so the last buffer is taken out.
  set last_buffer [[$sram_net getFirstOutput] getInst]
  set feed_net [[$last_buffer findITerm A] getNet]
  if {$feed_net eq $gate_net} {
    error "cts: the $row SRAM chain has a single buffer"
  }
  odb::dbInst_destroy $last_buffer
  odb::dbNet_destroy $sram_net
  set sram_net $feed_net
  dict set sram_ends $row [list [[$sram_net getFirstOutput] getInst] $row_pins]

  # Give each SRAM its gate and a buffer of its own beside its pin
  # An SRAM clock pin loads as much as 40 register clock pins, so one buffer for a whole row
  # clocks its far SRAMs tens of picoseconds late.
  set index 0
  foreach term $row_pins {
    lassign [pins_middle [list $term]] x y
    set gate [dict get $sram_gates $term]
    set gated_net [$term getNet]
    $gated_net setSigType CLOCK
    [$gate findITerm CLK] connect $sram_net
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    $term disconnect
    $term connect [add_clock_chain sram_${row}_[incr index] $gated_net [list [list $x $y]]]
  }
}
detailed_placement
global_connect
estimate_parasitics -placement

# Read the lanes' mean register arrival behind their clock pin, at the slow corner
set stream [open $::env(PNC_LANE_ARRIVALS)]
set lane_arrivals {}
foreach line [split [read $stream] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 1] eq "register"} {
    lappend lane_arrivals [lindex $fields 2]
  }
}
close $stream
set lane_mean [expr {[tcl::mathop::+ {*}$lane_arrivals] / [llength $lane_arrivals]}]
puts [format "cts: lane registers clocked %.1f ps after the lane's clock pin on average" $lane_mean]

# Group the sinks by the point that a pad can delay: both branch ends, the top's tap, each clock gate and each SRAM row
# A group's arrival is the mean late arrival of its registers, the lanes' counted behind their pins,
# and the SRAMs' counted as if they were clocked their lead later. Both branches take the same pads,
# so that the four lanes stay equal.
set groups [dict create]
dict set groups lanes [dict create pins [get_pins -of_objects [get_cells -filter "ref_name == pnc_lane"] -filter "name == clk"] \
  offset $lane_mean pads [lmap buffer $branch_ends {get_pins [$buffer getName]/A}]]
dict set groups top [dict create pins [tree_registers $top_net] offset 0.0 \
  pads [list [get_pins [[[$top_net getFirstOutput] getInst] getName]/A]]]
foreach term $gate_pins gated_net $gated_nets {
  set gate_name [[$term getInst] getName]
  dict set groups $gate_name [dict create pins [tree_registers $gated_net] offset 0.0 \
    pads [list [get_pins $gate_name/CLK]]]
}
dict for {row end} $sram_ends {
  lassign $end buffer row_pins
  dict set groups "sram $row" [dict create pins [lmap term $row_pins {get_pins [[$term getInst] getName]/clk}] \
    offset $::env(PNC_SRAM_LEAD) pads [list [get_pins [$buffer getName]/A]]]
}

# Return the mean late arrival of a group, in ps
proc group_arrival {group} {
  set total 0.0
  foreach pin [dict get $group pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength [dict get $group pins]] + [dict get $group offset]}]
}

# Route globally, so that the pads are judged on the layers that the clock wires take
# Estimates from the placement price every clock wire as M5, and the routed branches, partly on
# lower layers, came out some 30 ps slower than that against the top's own tree.
set_global_routing_layer_adjustment $::env(PNC_MIN_ROUTING_LAYER)-$::env(PNC_MAX_ROUTING_LAYER) $::env(PNC_ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M7 $::env(PNC_M7_ROUTING_ADJUSTMENT)
global_route
estimate_parasitics -global_routing

# Pad every group that is early until all meet the one that was latest
# The aim stays fixed, so that a pad that overshoots cannot set off another round of pads.
set arrivals [dict map {name group} $groups {group_arrival $group}]
set aim [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "cts: groups clocked from %.1f to %.1f ps before padding" [tcl::mathfunc::min {*}[dict values $arrivals]] $aim]
for {set round 0} {$round < 40} {incr round} {
  set arrivals [dict map {name group} $groups {group_arrival $group}]
  set early_groups [dict keys [dict filter $arrivals script {name arrival} {
    expr {$arrival < $aim - $::env(PNC_PAD_TOLERANCE)}
  }]]
  puts [format "cts: round %d, groups from %.1f to %.1f ps, %d padded: %s" $round \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] [llength $early_groups] \
    [join [dict values [dict map {name arrival} $arrivals {format %.1f $arrival}]] " "]]
  if {[llength $early_groups] == 0} {
    break
  }
  global_route -start_incremental
  foreach name $early_groups {
    foreach pin [dict get $groups $name pads] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $::env(PNC_PAD_BUFFER) -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkpad -net_name clknet_pad
    }
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
dict for {name arrival} [dict map {name group} $groups {group_arrival $group}] {
  puts [format "cts: %s registers clocked at %.1f ps on average" $name $arrival]
}
global_connect
estimate_parasitics -placement

# Keep the trunk, the branches, the pads and the SRAM buffers as they stand
set hand_buffers [get_cells {clkbuf_trunk_* clkbuf_lanes* clkbuf_top_* clkbuf_gates_* clkbuf_sram_* clkpad*}]
set_dont_touch $hand_buffers
set_dont_touch [get_cells [lmap gate [dict values $sram_gates] {$gate getName}]]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $hand_buffers -filter "direction == output"]]
puts "cts: [llength $hand_buffers] buffers placed by hand and kept"
report_clock_skew
write_clock_arrivals "cts: built"

# Time the ports against the built tree
# The constraints count port budgets from the mean clock arrival at the registers, which
# exists only once the tree is built, so they are read again with the tree marked built.
set ::clock_tree_built 1
read_sdc $::env(PNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: constraints read again against the built tree"
report_corners "cts: before repair"

# Repair slew and capacitance, then setup, then hold at both corners
# The functional constraints hold scan_en at 0, and the repair leaves a port under case analysis alone unless told.
repair_design -case_ports
repair_timing -setup -skip_pin_swap -setup_margin $::env(PNC_SETUP_SLACK_MARGIN)

# Delay the listed ports on their own nets, ahead of the hold repair
if {[info exists ::env(PNC_PORT_DELAY_PORTS)] && $::env(PNC_PORT_DELAY_PORTS) ne ""} {
  delay_ports cts -placement
}

set buffers_before [llength [get_cells -filter "ref_name =~ BUF*"]]
# Free scan_en for the hold repair, because the shift mode times its paths to the scan flip-flops and
# the clock gates' test enables with the same minimum input delay, against reg_clk too, and hold does not
# depend on the period. Its paths take the shift mode's bound as well, since under the functional crossing
# bound their setup would fail and stop the repair from adding delay to them.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
repair_timing -hold -hold_margin $::env(PNC_HOLD_SLACK_MARGIN) -max_buffer_percent $::env(PNC_HOLD_MAX_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]
set hold_buffers [expr {[llength [get_cells -filter "ref_name =~ BUF*"]] - $buffers_before}]
puts "cts: hold repair added $hold_buffers buffers"

# Legalize the new cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report timing at each corner
report_corners "cts"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
write_clock_arrivals "cts"
puts "cts: [expr {[llength [get_cells *]] - $cells_before}] cells added, [llength [get_cells *]] in all"

# Save the stage
write_db      $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).odb
write_def     $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).def
write_verilog $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).v
write_sdc     $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).sdc
