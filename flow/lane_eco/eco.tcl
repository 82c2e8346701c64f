# Lane functional ECO

source flow/lane/corners.tcl
source flow/lane/reports.tcl
read_db $::env(INPUT_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set start_time [clock seconds]

# Time the frozen lane at the slow corner on its own extracted wires
# Its worst setup slack becomes the repair's setup margin in place of the flow's, so that the ECO
# leaves the lane the slack that it had for later changes. The timing-driven incremental route
# below also weighs the changed nets by these slacks, and its estimates then replace the
# parasitics on every net before the first repair.
read_spef -corner slow $::env(ECO_FROZEN_PARASITICS)
set setup_margin [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
puts [format "eco: frozen lane: slow setup %.1f ps on %s, the repair's setup margin" $setup_margin $::env(ECO_FROZEN_PARASITICS)]
if {$setup_margin < 0} {
  error [format "eco: the frozen lane misses setup at the slow corner by %.1f ps" [expr {-$setup_margin}]]
}
set setup_margin [format %.1f $setup_margin]

# Open the routes for the edits
global_route -start_incremental

# Read the cones and look up cells by their names without escapes
source $::env(ECO_CONES)
puts "eco: [llength $cone_cells] cone cells for [llength $cone_registers] registers"
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}

proc find_inst {name} {
  global by_name
  if {![dict exists $by_name $name]} {
    error "eco: no cell $name in the database"
  }
  return [dict get $by_name $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Find the database net of a cone leaf
# A register leaf must be a scan flop of the same name with QN, as the synthesized DFFHQN is, so the
# polarity is the same. An input port's logic hangs behind the buffer that the clock tree stage put on it.
proc leaf_net {kind name pin} {
  global block db
  switch $kind {
    register {
      set inst [find_inst $name]
      set master [[$inst getMaster] getName]
      if {![string match SDFH* $master] || $pin ne "QN"} {
        error "eco: leaf $name is a $master, not a scan flop with QN"
      }
      set iterm [$inst findITerm QN]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_eco_qn"]
        $iterm connect $net
      }
      return [list $net $inst]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        return [list [[$buffer findITerm Y] getNet] $buffer]
      }
      return [list $net ""]
    }
    constant {
      set tie_kind [expr {$name eq "1" ? "TIEHI_CELL_AND_PORT" : "TIELO_CELL_AND_PORT"}]
      lassign $::env($tie_kind) tie_master tie_pin
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] "eco_tie_$name"]
      set net [odb::dbNet_create $block "eco_tie_${name}_net"]
      [$tie findITerm $tie_pin] connect $net
      return [list $net $tie]
    }
  }
  error "eco: leaf of unknown kind $kind"
}

# Resolve every net of the cones: a leaf's database net, or a new net
set leaf_nets [dict create]
set fixed_points [dict create]
set net_cells [dict create]
set cell_nets [dict create]
set new_nets [dict create]
set touched_nets {}
proc cone_net {spec} {
  global leaf_nets fixed_points new_nets block touched_nets
  lassign $spec kind name pin
  if {$kind eq "net"} {
    if {![dict exists $new_nets $name]} {
      dict set new_nets $name [odb::dbNet_create $block $name]
      lappend touched_nets $name
    }
    return $name
  }
  set key "$kind:$name:$pin"
  if {![dict exists $leaf_nets $key]} {
    lassign [leaf_net $kind $name $pin] net inst
    dict set leaf_nets $key $net
    lappend touched_nets [$net getName]
    if {$inst ne "" && [$inst getPlacementStatus] ne "NONE"} {
      dict lappend fixed_points $key [center $inst]
    }
  }
  return $key
}
foreach cell $cone_cells {
  lassign $cell name master source pairs
  foreach {pin spec} $pairs {
    set key [cone_net $spec]
    dict lappend net_cells $key $name
    dict lappend cell_nets $name $key
  }
}
foreach entry $cone_registers {
  lassign $entry register spec
  set key [cone_net $spec]
  dict lappend fixed_points $key [center [find_inst $register]]
}
puts "eco: [dict size $new_nets] new nets, [dict size $leaf_nets] leaf nets"

# Spread the new cells by their connections, from the middle of their fixed ends
set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_tie_* [$inst getName]]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
set start_x 0.0
set start_y 0.0
set start_count 0
dict for {key points} $fixed_points {
  foreach point $points {
    set start_x [expr {$start_x + [lindex $point 0]}]
    set start_y [expr {$start_y + [lindex $point 1]}]
    incr start_count
  }
}
set start_x [expr {$start_x / $start_count}]
set start_y [expr {$start_y / $start_count}]
set position [dict create]
foreach cell $cone_cells {
  dict set position [lindex $cell 0] [list $start_x $start_y]
}
for {set round 0} {$round < 40} {incr round} {
  set centers [dict create]
  dict for {key cells} $net_cells {
    set points [expr {[dict exists $fixed_points $key] ? [dict get $fixed_points $key] : {}}]
    foreach cell $cells {
      lappend points [dict get $position $cell]
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set centers $key [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  dict for {cell keys} $cell_nets {
    set x 0.0
    set y 0.0
    foreach key $keys {
      lassign [dict get $centers $key] net_x net_y
      set x [expr {$x + $net_x}]
      set y [expr {$y + $net_y}]
    }
    dict set position $cell [list [expr {$x / [llength $keys]}] [expr {$y / [llength $keys]}]]
  }
}

# Use a spare of the same master where one stands within reach of the cell's place
# The reach keeps the cone beside its own logic and leaves the rest of the pool for later changes.
set spare_reach [expr {$::env(ECO_SPARE_REACH) * [$block getDbUnitsPerMicron]}]
set spare_used [dict create]
foreach cell $cone_cells {
  lassign $cell name master
  if {![dict exists $spares $master]} {
    continue
  }
  lassign [dict get $position $name] x y
  set best ""
  set best_distance 0
  foreach spare [dict get $spares $master] {
    lassign [center $spare] spare_cell_x spare_cell_y
    set spare_distance [expr {abs($x - $spare_cell_x) + abs($y - $spare_cell_y)}]
    if {$spare_distance <= $spare_reach && ($best eq "" || $spare_distance < $best_distance)} {
      set best $spare
      set best_distance $spare_distance
    }
  }
  if {$best ne ""} {
    dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
    dict set spare_used $name $best
  }
}
puts "eco: [dict size $spare_used] cone cells go to spares"

# Rows by height, for snapping
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
proc snap {x y width} {
  global rows site_width
  set best [lindex $rows 0 1]
  set best_distance ""
  foreach entry $rows {
    set distance [expr {abs([lindex $entry 0] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [lindex $entry 1]
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set x [expr {max([$box xMin], min([$box xMax] - $width, round($x))) }]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
  return [list $x [$box yMin] [$best getOrient]]
}

# Make the cone: spares rewired, the rest new at their spread places
set new_insts {}
set spare_insts {}
set report [open $::env(RESULTS_DIR)/eco_cells.txt w]
puts $report "# cell\tmaster\tsynthesized name\tkind"
foreach cell $cone_cells {
  lassign $cell name master source pairs
  if {[dict exists $spare_used $name]} {
    set inst [dict get $spare_used $name]
    $inst setDoNotTouch 0
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] || [$term isOutputSignal]} {
        set old_net [$term getNet]
        if {$old_net ne "NULL"} {
          lappend touched_nets [$old_net getName]
          $term disconnect
        }
      }
    }
    lappend spare_insts $inst
    puts $report "[$inst getName]\t$master\t$source\tspare"
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lassign [dict get $position $name] x y
    lassign [snap [expr {$x - [[$inst getMaster] getWidth] / 2.0}] $y [[$inst getMaster] getWidth]] place_x place_y orient
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    puts $report "$name\t$master\t$source\tnew"
  }
  foreach {pin spec} $pairs {
    set key [cone_net $spec]
    set net [expr {[dict exists $new_nets $key] ? [dict get $new_nets $key] : [dict get $leaf_nets $key]}]
    [$inst findITerm $pin] connect $net
  }
}
close $report
puts "eco: [llength $spare_insts] spares used, [llength $new_insts] new cells"

# Connect the changed registers' D pins to the cones
set dead_candidates {}
foreach entry $cone_registers {
  lassign $entry register spec
  set key [cone_net $spec]
  set net [expr {[dict exists $new_nets $key] ? [dict get $new_nets $key] : [dict get $leaf_nets $key]}]
  set term [[find_inst $register] findITerm D]
  set old_net [$term getNet]
  $term disconnect
  $term connect $net
  lappend dead_candidates [$old_net getName]
  lappend touched_nets [$old_net getName]
}

# Remove the cells that drive nothing any more, as long as there are such
# Registers, SRAMs, the clock tree, taps, tie cells and spares stay. Nets go by name, since a
# net that is destroyed may still be on the list.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 1
    }
  }
  return 0
}
proc removable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL|TIE|FILLER|DECAP)} $name]} {
    return 0
  }
  if {[string match spare_* [$inst getName]] || [string match eco_* [$inst getName]]} {
    return 0
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [has_loads [$term getNet]]} {
      return 0
    }
  }
  return 1
}
set removed [open $::env(RESULTS_DIR)/eco_removed.txt w]
puts $removed "# cell\tmaster"
set removed_count 0
while {[llength $dead_candidates] > 0} {
  set net [$block findNet [lindex $dead_candidates 0]]
  set dead_candidates [lrange $dead_candidates 1 end]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![removable $inst]} {
    continue
  }
  set inputs {}
  foreach term [$inst getITerms] {
    set term_net [$term getNet]
    if {$term_net ne "NULL" && [$term isInputSignal]} {
      lappend inputs [$term_net getName]
    }
  }
  set outputs {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend outputs [$term getNet]
    }
  }
  puts $removed "[$inst getName]\t[[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  incr removed_count
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  lappend dead_candidates {*}$inputs
  lappend touched_nets {*}$inputs
}
close $removed
puts "eco: $removed_count cells that drove nothing removed"

# Buckets of rows and 5 um columns, to find fillers near given boxes among some 300,000
set bucket_width [expr {5 * $dbu}]
set row_height [[lindex $rows 0 1] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
proc add_window {windows_name x_min y_min x_max y_max} {
  upvar $windows_name windows
  global bucket_width
  for {set column [expr {$x_min / $bucket_width}]} {$column <= $x_max / $bucket_width} {incr column} {
    dict lappend windows $column [list $x_min $y_min $x_max $y_max]
  }
}
proc remove_fillers {windows} {
  global block bucket_width
  set count 0
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set hit 0
    for {set column [expr {[$box xMin] / $bucket_width}]} {!$hit && $column <= [$box xMax] / $bucket_width} {incr column} {
      if {![dict exists $windows $column]} {
        continue
      }
      foreach window [dict get $windows $column] {
        lassign $window x_min y_min x_max y_max
        if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  return $count
}

# Legalize the given cells alone, then fill the rows again
# Fillers around the cells come out first, so that legalization finds room there. Every other
# cell is locked meanwhile and gets its own status back after. Fillers that a moved cell then
# covers come out too, and the gaps are filled under a prefix of the round.
proc legalize {insts round} {
  global block dbu row_height fillers
  set margin_x [expr {round($::env(ECO_FILL_MARGIN) * $dbu)}]
  set windows [dict create]
  set moving [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    add_window windows [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - 2 * $row_height}] \
      [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + 2 * $row_height}]
    dict set moving [$inst getName] [$inst getLocation]
  }
  set removed [remove_fillers $windows]
  puts "eco: $round: $removed fillers taken out around [llength $insts] cells"

  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    if {[dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus PLACED
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  set farthest 0.0
  set windows [dict create]
  foreach inst $insts {
    lassign [dict get $moving [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    set farthest [expr {max($farthest, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
    set box [$inst getBBox]
    add_window windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts [format "eco: %s: legalized, the farthest cell moved %.2f um" $round $farthest]

  set covered [remove_fillers $windows]
  filler_placement -prefix ECO_${round}_FILLER_ $fillers
  puts "eco: $round: $covered fillers under moved cells taken out, [llength [get_cells ECO_${round}_FILLER_*]] fillers added"
}

# Destroy the wires of the given nets, which the incremental route then makes again
proc destroy_wires {names} {
  global block
  set count 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Report setup and hold at the changed registers
proc changed_slacks {} {
  global cone_registers
  set setup 1e30
  set hold 1e30
  foreach entry $cone_registers {
    set pin [get_pins "[[find_inst [lindex $entry 0]] getName]/D"]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold  [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

# Place the edit, and route the changed nets globally
legalize $new_insts placement
check_placement -verbose -report_file_name $::env(RESULTS_DIR)/placement.rpt
global_connect
puts "eco: [destroy_wires $touched_nets] wires of changed nets destroyed"
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_corners "eco: global"
lassign [changed_slacks] setup_slack hold_slack
puts [format "eco: changed registers: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# Repair while the changed registers miss the margins or any path fails, three rounds at most
# Every other cell and net is held by set_dont_touch, so that repair changes only the cones'
# cells, the spares in use and the nets that they touch, the leaves' nets among them.
set worst_setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set worst_hold  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
set repair_setup [expr {$worst_setup < 0 || $setup_slack < $setup_margin}]
set repair_hold  [expr {$worst_hold < 0 || $hold_slack < $::env(HOLD_SLACK_MARGIN)}]
set spare_masters [dict create]
foreach inst $spare_insts {
  dict set spare_masters [$inst getName] [[$inst getMaster] getName]
}
for {set round 1} {$round <= 3 && ($repair_setup || $repair_hold)} {incr round} {
  set free_cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $by_name [string map {\\ ""} $name]] || [dict exists $spare_masters $name]} {
      dict set free_cells $name 1
    }
  }
  global_route -start_incremental
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach name [dict keys $free_cells] {
    if {![string match *FILLER* $name]} {
      unset_dont_touch [get_cells $name]
    }
  }
  foreach name [lsort -unique $touched_nets] {
    if {[$block findNet $name] ne "NULL"} {
      unset_dont_touch [get_nets $name]
    }
  }
  repair_design
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$repair_hold} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
  }
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]

  # Collect what repair made or changed: new cells, spares of another size, and their nets
  # A spare keeps its place unless repair gave it another master.
  set repaired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $spare_masters $name] && [dict get $spare_masters $name] eq [[$inst getMaster] getName]} {
      set moving 0
    } else {
      set moving [expr {![dict exists $by_name [string map {\\ ""} $name]] || [dict exists $spare_masters $name]}]
    }
    if {$moving} {
      lappend repaired $inst
    }
    if {[dict exists $free_cells $name] || $moving} {
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
          lappend touched_nets [[$term getNet] getName]
        }
      }
    }
  }
  legalize $repaired repair$round
  check_placement -verbose -report_file_name $::env(RESULTS_DIR)/placement.rpt
  global_connect
  puts "eco: repair $round: [destroy_wires $touched_nets] wires of changed nets destroyed"
  global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_repaired.rpt
  estimate_parasitics -global_routing
  report_corners "eco: repair $round"
  lassign [changed_slacks] setup_slack hold_slack
  puts [format "eco: changed registers: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
  set worst_setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set worst_hold  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
  set repair_setup [expr {$worst_setup < 0 || $setup_slack < $setup_margin}]
  set repair_hold  [expr {$worst_hold < 0 || $hold_slack < $::env(HOLD_SLACK_MARGIN)}]
}
if {$repair_setup || $repair_hold} {
  puts [format "eco: the changed registers still miss the margins: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}

# Save the stage for detailed routing, which runs in a session of its own
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
puts "eco: edit done in [expr {[clock seconds] - $start_time}] s"

