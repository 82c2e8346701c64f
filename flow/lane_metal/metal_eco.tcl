# Lane metal ECO on spare cells

source flow/lane/corners.tcl
source flow/lane/reports.tcl
read_db $::env(INPUT_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Count the cells, so that the stage can show that it added and removed none
set cell_count [llength [$block getInsts]]

# Open the routes for the edits
global_route -start_incremental

# Look up cells by their names without escapes
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}
proc find_inst {name} {
  global by_name
  if {![dict exists $by_name $name]} {
    error "metal: no cell $name in the database"
  }
  return [dict get $by_name $name]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Read the registers whose next state changes
set registers {}
set stream [open $::env(METAL_CHANGED)]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 0 || [string match #* $line]} {
    continue
  }
  if {[llength $line] != 3 || [lindex $line 0] ne "changed" || [lindex $line 2] ne "D"} {
    error "metal: only a register's D pin can change here, not '$line'"
  }
  lappend registers [find_inst [lindex $line 1]]
}
close $stream
puts "metal: [llength $registers] registers with a new next state"

# Find the free spares: every input still on its cluster's tie net
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_c* $name]} {
    continue
  }
  set tied 1
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && ([$term getNet] eq "NULL" || ![string match spare_tie_* [[$term getNet] getName]])} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""] $inst
  }
}
dict for {type insts} $free {
  puts "metal: [llength $insts] free $type spares"
}

# Take the free spare of a type nearest to a point
proc take_spare {type x y} {
  global free
  if {![dict exists $free $type] || [llength [dict get $free $type]] == 0} {
    error "metal: no free $type spare left"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $free $type] {
    lassign [center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
  return $best
}

# Move a spare's pin from its tie net to a net
set touched_nets {}
set used {}
proc connect_pin {inst pin net} {
  global touched_nets
  set term [$inst findITerm $pin]
  set old_net [$term getNet]
  if {$old_net ne "NULL"} {
    lappend touched_nets [$old_net getName]
    $term disconnect
  }
  $term connect $net
  lappend touched_nets [$net getName]
}

# Find the cell behind a net, seen through buffers and inverters, and count the inversions
proc source_cell {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [list $driver $inversions]
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Find a register's hold term: the AND group of its next-state gate that takes the register's own output
# The group is the gate's pins of one letter (A1 A2 A3, or B1 B2). The other pins of the group carry
# the hold enable, and the clear joins it there.
proc hold_enable_pin {register} {
  set net [[$register findITerm D] getNet]
  lassign [source_cell $net] gate inversions
  if {$gate eq "" || [[$gate getMaster] isSequential]} {
    error "metal: no gate drives [$register getName]/D"
  }
  set feedback ""
  foreach term [$gate getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [lindex [source_cell [$term getNet]] 0] eq $register} {
      set feedback $term
    }
  }
  if {$feedback eq ""} {
    error "metal: [$gate getName] before [$register getName]/D takes no output of the register"
  }
  set group [string index [[$feedback getMTerm] getName] 0]
  set partners {}
  foreach term [$gate getITerms] {
    set pin [[$term getMTerm] getName]
    if {[$term isInputSignal] && $term ne $feedback && [string index $pin 0] eq $group} {
      lappend partners $term
    }
  }
  if {[llength $partners] != 1} {
    error "metal: the hold term of [$register getName] in [$gate getName] has [llength $partners] other pins, where one was expected"
  }
  return [lindex $partners 0]
}

# Find a register's inverted output net by the register's name without its synthesis suffix
proc register_output {name} {
  global block
  foreach inst [$block getInsts] {
    if {[regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""] eq $name && [[$inst getMaster] isSequential]} {
      return [[$inst findITerm QN] getNet]
    }
  }
  error "metal: no register $name"
}

# Take the spare nearest to a point, within the reach of the cells that it drives
set spare_reach [expr {$::env(METAL_SPARE_REACH) * $dbu}]
proc take_near {type x y} {
  global spare_reach dbu
  set spare [take_spare $type $x $y]
  lassign [center $spare] spare_x spare_y
  set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
  if {$distance > $spare_reach} {
    error [format "metal: the nearest free %s, %s, stands %.1f um from its place" $type [$spare getName] \
      [expr {$distance / double($dbu)}]]
  }
  return $spare
}

# Group the hold enable pins of the changed registers by their net
set enables [dict create]
foreach register $registers {
  set pin [hold_enable_pin $register]
  dict lappend enables [[$pin getNet] getName] $pin
}
puts "metal: hold enables of [llength $registers] registers on [dict size $enables] nets"

# Form the clear, beat_header high with the size code 0, and its complement
# The registers give inverted outputs, so the size code is 0 when both inverted bits are 1.
lassign $::env(METAL_CLEAR_REGISTERS) header_name size_high_name size_low_name
set header_inverted [register_output $header_name]
set size_high_inverted [register_output $size_high_name]
set size_low_inverted [register_output $size_low_name]
set x 0
set y 0
set count 0
dict for {name pins} $enables {
  foreach pin $pins {
    lassign [center [$pin getInst]] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    incr count
  }
}
set size_check [take_near NAND2x1 [expr {$x / $count}] [expr {$y / $count}]]
lassign [center $size_check] size_x size_y
set size_net [odb::dbNet_create $block "metal_size_not_96"]
connect_pin $size_check A $size_high_inverted
connect_pin $size_check B $size_low_inverted
connect_pin $size_check Y $size_net
set report [open $::env(RESULTS_DIR)/metal_spares.rpt w]
puts $report "# spare\ttype\tfunction"
puts $report "[$size_check getName]\tNAND2x1\tsize code not 0, from the inverted outputs of $size_high_name and $size_low_name"
set clear_net ""
set keep_net ""
proc clear_net {} {
  global clear_net block header_inverted size_net size_x size_y report header_name
  if {$clear_net eq ""} {
    set clear [take_near NOR2x1 $size_x $size_y]
    set clear_net [odb::dbNet_create $block "metal_small_clear"]
    connect_pin $clear A $header_inverted
    connect_pin $clear B $size_net
    connect_pin $clear Y $clear_net
    puts $report "[$clear getName]\tNOR2x1\tclear: $header_name high and the size code 0"
  }
  return $clear_net
}
proc keep_net {} {
  global keep_net block header_inverted size_net size_x size_y report header_name
  if {$keep_net eq ""} {
    set keep [take_near OR2x2 $size_x $size_y]
    set keep_net [odb::dbNet_create $block "metal_small_keep"]
    connect_pin $keep A $header_inverted
    connect_pin $keep B $size_net
    connect_pin $keep Y $keep_net
    puts $report "[$keep getName]\tOR2x2\tno clear: $header_name low or the size code not 0"
  }
  return $keep_net
}

# Gate each hold enable with the clear's complement, a few pins on each AND2
# The enable's own buffers drive the gates. An AND2x2 took 82 ps at SS to drive 16 registers'
# pins, and a gate ahead of BUFx4 spares took more, so each AND2x2 drives at most 6 pins, the
# pins of one enable net split into equal groups along x.
set gates {}
dict for {name pins} $enables {
  set enable_net [$block findNet $name]
  set ordered [lsort -integer -command {apply {{a b} {
    expr {[lindex [center [$a getInst]] 0] - [lindex [center [$b getInst]] 0]}
  }}} $pins]
  set group_count [expr {([llength $ordered] + 5) / 6}]
  set group_size [expr {([llength $ordered] + $group_count - 1) / $group_count}]
  for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
    set group [lrange $ordered $first [expr {$first + $group_size - 1}]]
    set x 0
    set y 0
    foreach pin $group {
      lassign [center [$pin getInst]] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set gate [take_near AND2x2 [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    set gated_net [odb::dbNet_create $block "metal_hold_[llength $gates]"]
    foreach pin $group {
      $pin disconnect
      $pin connect $gated_net
    }
    connect_pin $gate A $enable_net
    connect_pin $gate B [keep_net]
    connect_pin $gate Y $gated_net
    lappend gates $gate
    puts $report "[$gate getName]\tAND2x2\thold enable $name to [llength $group] registers, gated by the clear"
  }
  lappend touched_nets $name
}
close $report

set used_count [expr {[llength $gates] + 1 + ($clear_net ne "") + ($keep_net ne "")}]
puts "metal: $used_count spares used, [llength $gates] gates on the hold enables, listed in $::env(RESULTS_DIR)/metal_spares.rpt"

# Report what is left of the pool
set left 0
dict for {type insts} $free {
  incr left [llength $insts]
  puts "metal: pool left: [llength $insts] $type"
}
puts "metal: pool left: $left spares"

# Hold the cell count: a metal ECO adds and removes no cell
if {[llength [$block getInsts]] != $cell_count} {
  error "metal: the cell count changed from $cell_count to [llength [$block getInsts]]"
}

# Route the touched nets globally, from no wires
set destroyed 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "metal: wires of $destroyed touched nets destroyed, [llength [lsort -unique $touched_nets]] nets touched"
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt

# Report the changed registers' slack on the global routes
estimate_parasitics -global_routing
report_corners "metal: global"
set setup 1e30
set hold 1e30
foreach register $registers {
  set pin [get_pins "[$register getName]/D"]
  set setup [expr {min($setup, [get_property $pin slack_max])}]
  set hold  [expr {min($hold, [get_property $pin slack_min])}]
}
puts [format "metal: changed registers: setup %.1f ps, hold %.1f ps" $setup $hold]
report_checks -path_delay max -scenes slow -through [get_nets metal_hold_*] -format full_clock_expanded -digits 1
report_checks -path_delay max -scenes slow -through [get_nets metal_size_not_96] -format full_clock_expanded -digits 1

# Save the stage
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
