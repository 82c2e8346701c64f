# Lane floorplan

source flow/lane/libraries.tcl
read_verilog $::env(INPUT_DESIGN)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

# Find the banks by their macro and number, the twiddle memory by its macro
set banks {}
foreach cell [get_cells -filter "ref_name == fakeram7_256x32"] {
  set name [get_full_name $cell]
  if {![regexp {.*bank[^0-9]*([0-9]+)} $name -> index]} {
    error "floorplan: $name has no bank number"
  }
  dict set banks $index [$block findInst $name]
}
set twiddle_cells [get_cells -filter "ref_name == fakeram_256x64"]
if {[dict size $banks] != 8 || [llength $twiddle_cells] != 1} {
  error "floorplan: expected 8 banks and 1 twiddle memory, found [dict size $banks] and [llength $twiddle_cells]"
}
set twiddle [$block findInst [get_full_name [lindex $twiddle_cells 0]]]

# Order the macro row from west to east
# Butterfly 0's banks take the west half and butterfly 1's the east half. Each pair
# faces across a shared pin channel: the western macro is mirrored (MY) so that its
# pins, on the left edge in R0, face east. The twiddle memory stands in the middle
# with its pins towards its own channel on the west.
set row {}
foreach index {0 1 2 3} orient {MY R0 MY R0} {
  lappend row [list [dict get $banks $index] $orient]
}
lappend row [list $twiddle R0]
foreach index {4 5 6 7} orient {MY R0 MY R0} {
  lappend row [list [dict get $banks $index] $orient]
}

# Add up the area after the scan swap, standard cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFH${drive}_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Measure the macro row at its narrowest: a pin channel before an R0 macro, a back-to-back gap before an MY one
set channel   $::env(MACRO_PIN_CHANNEL)
set back_gap  $::env(MACRO_BACK_GAP)
set row_width 0.0
set channel_count 0
foreach entry $row {
  lassign $entry inst orient
  set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($dbu)}]
  if {$entry ne [lindex $row 0]} {
    set row_width [expr {$row_width + ($orient eq "R0" ? $channel : $back_gap)}]
    incr channel_count [expr {$orient eq "R0"}]
  }
}

# Add the spare pool's area, counting the clusters that a checkerboard over the frozen core places
# Each cluster holds a tie cell and every spare type, a site apart.
set cluster_width [expr {[[$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]] getWidth] / double($dbu) + $site_width}]
foreach {cell number} $::env(SPARE_CELLS) {
  set master [$db findMaster ${cell}_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
  set cluster_width [expr {$cluster_width + $number * ([$master getWidth] / double($dbu) + $site_width)}]
}
lassign $::env(CORE_FROZEN_SIZE) frozen_width frozen_height
set pitch $::env(SPARE_PITCH)
set cluster_estimate [expr {int(ceil(($frozen_width / $pitch + 1) * ($frozen_height / $pitch + 1) / 2.0))}]
set spare_area [expr {$cluster_estimate * $cluster_width * $row_height}]
set cell_area [expr {$cell_area + $spare_area}]
puts [format "floorplan: spare pool of about %d clusters, %.1f um2" $cluster_estimate $spare_area]

# Derive the core from the utilization and the aspect that the top's die needs
# The row may not be narrower than its macros, and any width beyond that widens the pin channels.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area_needed [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {max($row_width, sqrt($core_area_needed * $::env(CORE_ASPECT)))}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {$core_area_needed / $core_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# Keep the frozen outline while the utilization in it stays within its band of the target
# The top and the other carriers expect the lane's outline and pins, so a small change of
# the cell area leaves them as they are.
set frozen_utilization [expr {100.0 * ($cell_area + $macro_area) / ($frozen_width * $frozen_height)}]
if {abs($frozen_utilization - $::env(CORE_UTILIZATION)) <= $::env(CORE_UTILIZATION_BAND)} {
  set core_width $frozen_width
  set core_height $frozen_height
  puts [format "floorplan: frozen core %.3f x %.3f um kept, utilization %.2f%% in it" $core_width $core_height $frozen_utilization]
} else {
  puts [format "floorplan: utilization %.2f%% in the frozen core, more than %.1f points from %.1f%%, so the core is derived anew" \
    $frozen_utilization $::env(CORE_UTILIZATION_BAND) $::env(CORE_UTILIZATION)]
}
set channel [expr {$channel + ($core_width - $row_width) / $channel_count}]

# Place each macro's west edge on a site
set offsets {}
set x 0.0
foreach entry $row {
  lassign $entry inst orient
  if {$entry ne [lindex $row 0]} {
    set x [expr {$x + ($orient eq "R0" ? $channel : $back_gap)}]
  }
  set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
  lappend offsets $x
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
}
puts [format "floorplan: macro row %.2f um at its narrowest, pin channels %.2f um" $row_width $channel]
set margin $::env(CORE_MARGIN)
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# Place the macro row flush with the core's south edge
foreach entry $row offset $offsets {
  lassign $entry inst orient
  place_macro -macro_name [$inst getName] -location [list [expr {$margin + $offset}] $margin] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-22s %s at %.3f %.3f" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Keep cells clear of the macros
set halo $::env(MACRO_HALO)
set halo_dbu [expr {round($halo * $dbu)}]
foreach entry $row {
  odb::dbBox_create [lindex $entry 0] $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo

# Swap the flops for scan flops, before any flop joins a placement group
source flow/lane/scan_swap.tcl

# Find the flop behind a pin's net, seen through buffers and inverters
proc driving_flop {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set driver [$term getInst]
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV)} $master_name]} {
      return [driving_flop [$driver findITerm A]]
    }
    if {[regexp {^(DFF|SDF)} $master_name]} {
      return $driver
    }
  }
  return ""
}

# Hold each SRAM's input registers in the pin channel that its pins face, beside the macro
set channel_index 0
foreach entry [lrange $row 1 end] previous [lrange $row 0 end-1] {
  if {[lindex $entry 1] ne "R0"} {
    continue
  }
  set west [[lindex $previous 0] getBBox]
  set east [[lindex $entry 0] getBBox]
  set x_min [expr {[$west xMax] / double($dbu) + $halo}]
  set x_max [expr {[$east xMin] / double($dbu) - $halo}]
  set y_min [expr {[$east yMin] / double($dbu)}]
  set y_max [expr {[$east yMax] / double($dbu)}]

  # Collect the input registers of the macros whose pins face this channel
  set facing [list [lindex $entry 0]]
  if {[lindex $previous 1] eq "MY"} {
    lappend facing [lindex $previous 0]
  }
  set flops {}
  foreach macro $facing {
    foreach term [$macro getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] ne "clk"} {
        set flop [driving_flop $term]
        if {$flop ne "" && [lsearch -exact $flops $flop] < 0} {
          lappend flops $flop
        }
      }
    }
  }

  # Make the region and its group
  set region [odb::dbRegion_create $block "sram_inputs_$channel_index"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
    [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]
  set group [odb::dbGroup_create $region "sram_inputs_$channel_index"]
  foreach flop $flops {
    $group addInst $flop
  }
  puts [format "floorplan: channel %d at %.2f to %.2f um holds %d input registers of %d macros" \
    $channel_index $x_min $x_max [llength $flops] [llength $facing]]
  incr channel_index
}

# Place taps and end caps
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# Put every signal pin on the north edge, facing the central channel
# Ingress at the west end, egress at the east end, the clock in the middle, register
# and scan ports between them. Each group is spread evenly over its stretch of the
# edge in name and bit order, so every bus reads west to east from bit 0.
proc place_pin_group {pattern from to} {
  global margin core_width die_height
  set names {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set base $name
    set bit 0
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    lappend names [list $base $bit $name]
  }
  set names [lsort -index 0 [lsort -index 1 -integer $names]]
  set count [llength $names]
  set start [expr {$margin + $from * $core_width}]
  set step  [expr {($to - $from) * $core_width / $count}]
  set x [expr {$start + $step / 2}]
  foreach entry $names {
    place_pin -pin_name [lindex $entry 2] -layer $::env(PIN_LAYER) -location [list $x $die_height] \
      -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  puts [format "floorplan: %3d pins %-7s on the north edge from %.2f to %.2f um" \
    $count $pattern $start [expr {$start + $count * $step}]]
}
place_pin_group in_*   0.01 0.33
place_pin_group csr_*  0.35 0.47
place_pin_group rst_n  0.47 0.49
place_pin_group clk    0.49 0.51
place_pin_group scan_* 0.53 0.59
place_pin_group out_*  0.63 0.99

# Build the power grid
source flow/lane/pdn.tcl

# Place the spare pool
source flow/common/spare_pool.tcl

# Measure the utilization after the swap and with the spares, taps left out
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: utilization %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {$core_width == $frozen_width && $core_height == $frozen_height
    && abs($utilization - $::env(CORE_UTILIZATION)) > $::env(CORE_UTILIZATION_BAND)} {
  error "floorplan: the frozen core was kept, but its utilization with the spares is outside the band"
}

# Save the stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
write_db  $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
