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

# Find the port behind a net, seen through buffers
proc source_port {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [$term getName]
    }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        return [source_port [[$driver findITerm A] getNet]]
      }
      return ""
    }
  }
  return ""
}

# Find the net of an input port behind the buffer that the clock tree stage put on it
proc port_net {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Find, in a register's fan-in cone, the gate pin that the gated port reaches
# The walk stops at registers and ports, and at the first pin whose net comes from a port of the pattern.
proc gated_pin {register pattern} {
  set found {}
  set queue [list [[$register findITerm D] getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set driver [$term getInst]
      if {[[$driver getMaster] isSequential]} {
        continue
      }
      foreach input [$driver getITerms] {
        set input_net [$input getNet]
        if {![$input isInputSignal] || $input_net eq "NULL"} {
          continue
        }
        if {[string match $pattern [source_port $input_net]]} {
          lappend found $input
        } elseif {[llength [$input_net getBTerms]] == 0} {
          lappend queue $input_net
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "metal: [llength $found] pins of [$register getName]'s cone take a port like $pattern, where one was expected"
  }
  return [lindex $found 0]
}

# Gate each register's port input with an AND2 on the nearest free spare
# The new logic of the small allocation change: the register takes the gated port's bit ANDed
# with the condition, an OR2 of the condition ports, which is 1 for every size above 96.
set report [open $::env(RESULTS_DIR)/metal_spares.rpt w]
puts $report "# spare\ttype\tfunction"
set gates {}
foreach register $registers {
  set pin [gated_pin $register $::env(METAL_GATED_PORTS)]
  set port_net [$pin getNet]
  lassign [center [$pin getInst]] x y
  set gate [take_spare AND2x2 $x $y]
  set gated_net [odb::dbNet_create $block "metal_gated_[llength $gates]"]
  $pin disconnect
  $pin connect $gated_net
  lappend touched_nets [$port_net getName]
  connect_pin $gate A $port_net
  connect_pin $gate Y $gated_net
  lappend gates $gate
  puts $report "[$gate getName]\tAND2x2\t[source_port $port_net] into [[$pin getInst] getName]/[[$pin getMTerm] getName], for [$register getName]"
}

# Buffer the condition in each cluster that holds gates, on that cluster's BUFx4
set clusters [dict create]
foreach gate $gates {
  regexp {^spare_(c[0-9]+)_} [$gate getName] -> cluster
  dict lappend clusters $cluster $gate
}
set buffers {}
set condition_net [odb::dbNet_create $block "metal_size_above_96"]
dict for {cluster members} $clusters {
  set x 0
  set y 0
  foreach gate $members {
    lassign [center $gate] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
  }
  set buffer [take_spare BUFx4 [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  set branch_net [odb::dbNet_create $block "metal_size_above_96_$cluster"]
  connect_pin $buffer A $condition_net
  connect_pin $buffer Y $branch_net
  foreach gate $members {
    connect_pin $gate B $branch_net
  }
  lappend buffers $buffer
  puts $report "[$buffer getName]\tBUFx4\tcondition to [llength $members] gates in cluster $cluster"
}

# Form the condition on the OR2 nearest the buffers
set x 0
set y 0
foreach buffer $buffers {
  lassign [center $buffer] buffer_x buffer_y
  incr x $buffer_x
  incr y $buffer_y
}
set condition [take_spare OR2x2 [expr {$x / [llength $buffers]}] [expr {$y / [llength $buffers]}]]
lassign $::env(METAL_CONDITION_PORTS) first_port second_port
connect_pin $condition A [port_net $first_port]
connect_pin $condition B [port_net $second_port]
connect_pin $condition Y $condition_net
puts $report "[$condition getName]\tOR2x2\t$first_port or $second_port, size above 96"
close $report
set used_count [expr {[llength $gates] + [llength $buffers] + 1}]
puts "metal: $used_count spares used: [llength $gates] AND2x2, [llength $buffers] BUFx4, 1 OR2x2, listed in $::env(RESULTS_DIR)/metal_spares.rpt"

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
report_checks -path_delay max -scenes slow -through [get_nets metal_size_above_96] -format full_clock_expanded -digits 1

# Save the stage
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
