# Top floorplan

source flow/pnc/libraries.tcl
read_verilog $::env(INPUT_DESIGN)
link_design $::env(PNC_DESIGN_NAME)
read_sdc $::env(PNC_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Read the geometry worked out from the lane and macro outlines
source $::env(RESULTS_DIR)/geometry.tcl

# Build the die and the rows
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_area -core_area $core_area
source $::env(MAKE_TRACKS)
puts [format "floorplan: die %.3f x %.3f um" [lindex $die_area 2] [lindex $die_area 3]]

# Find each macro of a master by the index in its instance path
proc macros_by_index {master pattern count} {
  set found {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    set name [get_full_name $cell]
    if {![regexp $pattern $name -> index]} {
      error "floorplan: $name does not match $pattern"
    }
    dict set found $index [[ord::get_db_block] findInst $name]
  }
  if {[dict size $found] != $count} {
    error "floorplan: expected $count of $master, found [dict size $found]"
  }
  return $found
}

# Place a macro, fix it and give it a halo
proc place_fixed {inst x y orient halo} {
  global dbu
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  set box [$inst getBBox]
  puts [format "floorplan: %-28s %-4s at %8.3f %8.3f" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Place the lanes: lane k takes slot k, south row upright, north row mirrored top to bottom
set lanes [macros_by_index pnc_lane {u_lane([0-9]+)} 4]
foreach index [lsort -integer [dict keys $lanes]] slot $lane_slots {
  lassign $slot name x y orient
  place_fixed [dict get $lanes $index] $x $y $orient $::env(PNC_LANE_HALO)
}

# Place the reorder macros: symbol parity 0 (u_sram0 to 2) in the south row, parity 1 in the north row
set reorder [macros_by_index fakeram_256x128 {u_sram([0-9]+)} 6]
foreach index [lsort -integer [dict keys $reorder]] slot $reorder_slots {
  lassign $slot x y orient
  place_fixed [dict get $reorder $index] $x $y $orient $::env(PNC_MACRO_HALO)
}

# Cut the rows under the macros and their halos
cut_rows -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(PNC_MACRO_HALO) -halo_width_y $::env(PNC_MACRO_HALO)

# Place taps and end caps
tapcell -distance $::env(PNC_TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

# Put the pins on their sides, each group spread evenly over its stretch in name and bit order
# A port that an earlier group placed stays where it is.
set placed_ports {}
proc place_pin_group {label ports side from to} {
  global die_area placed_ports
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[dict exists $placed_ports $name]} {
      continue
    }
    set base $name
    set bit 0
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    lappend names [list $base $bit $name]
  }
  set names [lsort -index 0 [lsort -index 1 -integer $names]]

  # Move the ports that PNC_MIDDLE_PORTS names to the middle of their group, beside their fan-out
  if {[info exists ::env(PNC_MIDDLE_PORTS)]} {
    set middle {}
    set others {}
    foreach entry $names {
      if {[lindex $entry 2] in $::env(PNC_MIDDLE_PORTS)} {
        lappend middle $entry
      } else {
        lappend others $entry
      }
    }
    if {[llength $middle]} {
      set half [expr {[llength $others] / 2}]
      set names [concat [lrange $others 0 [expr {$half - 1}]] $middle [lrange $others $half end]]
    }
  }
  set count [llength $names]
  if {$count == 0} {
    error "floorplan: no pins for $label"
  }
  set step  [expr {($to - $from) / $count}]
  set place [expr {$from + $step / 2}]
  foreach entry $names {
    switch $side {
      west  { set location [list 0 $place]; set layer $::env(PNC_PIN_LAYER_SIDE) }
      east  { set location [list [lindex $die_area 2] $place]; set layer $::env(PNC_PIN_LAYER_SIDE) }
      south { set location [list $place 0]; set layer $::env(PNC_PIN_LAYER_SOUTH_NORTH) }
      north { set location [list $place [lindex $die_area 3]]; set layer $::env(PNC_PIN_LAYER_SOUTH_NORTH) }
    }
    place_pin -pin_name [lindex $entry 2] -layer $layer -location $location -force_to_die_boundary
    dict set placed_ports [lindex $entry 2] 1
    set place [expr {$place + $step}]
  }
  puts [format "floorplan: %3d pins %-12s on the %-5s side from %.2f to %.2f um" $count $label $side $from $to]
}

# Find the one lane that a port's net reaches, or nothing
proc port_lane {port} {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set lanes {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq "pnc_lane"} {
      lappend lanes [$inst getName]
    }
  }
  if {[llength $lanes] != 1} {
    return ""
  }
  return [lindex $lanes 0]
}

# Place the lanes' scan ports first, each stretch beside the scan pins of the lanes that it serves
foreach stretch $scan_stretches {
  lassign $stretch side indices from to
  set names [lmap index $indices {[dict get $lanes $index] getName}]
  set ports {}
  foreach port [get_ports scan_*] {
    if {[port_lane $port] in $names} {
      lappend ports $port
    }
  }
  place_pin_group "lane scan" $ports $side $from $to
}

# Place the other groups
foreach group $pin_groups {
  lassign $group pattern side from to
  place_pin_group $pattern [get_ports $pattern] $side $from $to
}

# Swap the flops for scan flops
source flow/pnc/scan_swap.tcl

# Build the power grid
source flow/pnc/pdn.tcl

# Measure the top's utilization: cells and reorder macros over the core less the lanes
set cell_area 0.0
set macro_area 0.0
set lane_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq "pnc_lane"} {
    set lane_area [expr {$lane_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area_um2 [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "floorplan: core %.1f um2, lanes %.1f um2, reorder macros %.1f um2, cells %.1f um2" \
  $core_area_um2 $lane_area $macro_area $cell_area]
puts [format "floorplan: top utilization %.1f%% of the core outside the lanes, %.1f%% of the whole core" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_area_um2 - $lane_area)}] \
  [expr {100.0 * ($cell_area + $macro_area + $lane_area) / $core_area_um2}]]

# Save the stage
set_routing_layers -signal $::env(PNC_MIN_ROUTING_LAYER)-$::env(PNC_MAX_ROUTING_LAYER)
write_db  $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).def
