# Top scan chain stitching

# The top's chains are stitched by location after the first global placement, one set for
# each clock, so no chain crosses between clk and reg_clk. Each chain takes an equal share of
# its clock's flops from one vertical band, ordered in a serpentine over narrower strips. The
# stages of a synchronizer form one unit, in stage order, so no chain ends on a first stage.
set block [ord::get_db_block]
set db    [ord::get_db]
set strips_per_chain 4

# Find the driver of a pin's net, seen through buffers and inverters
proc driving_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        return [driving_inst [$driver findITerm A]]
      }
      return $driver
    }
  }
  return ""
}

# Place a unit at the mean of its flops
proc unit_location {unit} {
  set x 0.0
  set y 0.0
  foreach inst $unit {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $unit]}] [expr {$y / [llength $unit]}]]
}

# Order one clock's scan flops into chains
proc order_chains {flops chain_count strips_per_chain} {
  set units {}
  set groups {}
  foreach inst $flops {
    set name [$inst getName]
    if {[string match $::env(PNC_SCAN_SYNCHRONIZER_PATTERN) $name]} {
      dict lappend groups [join [lrange [split $name .] 0 end-1] .] $inst
    } else {
      lappend units [list $inst]
    }
  }

  # Keep each synchronizer's stages together, first stage first
  dict for {path members} $groups {
    set ordered {}
    set remaining $members
    while {[llength $remaining] > 0} {
      set found 0
      foreach inst $remaining {
        set source [driving_inst [$inst findITerm D]]
        if {$source eq "" || [lsearch -exact $remaining $source] < 0} {
          lappend ordered $inst
          set remaining [lsearch -all -inline -not -exact $remaining $inst]
          set found 1
          break
        }
      }
      if {!$found} {
        error "scan stitch: synchronizer $path has a loop"
      }
    }
    lappend units $ordered
    puts "scan stitch: synchronizer $path kept together, [llength $ordered] stages"
  }

  # Cut the west-to-east order into chains of equal length, then order each chain south to north and back
  # An even number of strips starts and ends every chain at its south end, near the scan ports.
  set placed {}
  foreach unit $units {
    lappend placed [concat [unit_location $unit] [list $unit]]
  }
  set placed [lsort -real -index 0 $placed]
  set total [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $placed [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set ordered {}
    for {set strip 0} {$strip < $strips_per_chain} {incr strip} {
      set strip_first [expr {$strip * [llength $band] / $strips_per_chain}]
      set strip_last  [expr {($strip + 1) * [llength $band] / $strips_per_chain - 1}]
      set strip_units [lsort -real -index 1 [lrange $band $strip_first $strip_last]]
      if {$strip % 2 == 1} {
        set strip_units [lreverse $strip_units]
      }
      foreach entry $strip_units {
        lappend ordered {*}[lindex $entry 2]
      }
    }
    lappend chains $ordered
  }
  return $chains
}

# Find the net of a port, making one if the port drives nothing yet
proc port_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [odb::dbNet_create $block $name]
  $port connect $net
  return $net
}

# Connect one chain: scan_in to the first SI, each QN to the next SI, the last QN through a buffer to scan_out
proc stitch_chain {chain ordered} {
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $previous
    }
  }

  # Replace the tie cell on scan_out by a buffer from the last flop
  set output_net [port_net "scan_out\[$chain\]"]
  foreach term [$output_net getITerms] {
    if {[$term isOutputSignal]} {
      set tie [$term getInst]
      if {![string match TIELO* [[$tie getMaster] getName]]} {
        error "scan stitch: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
      }
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PNC_SCAN_OUT_BUFFER)] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net
  set last_box [[lindex $ordered end] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
  puts "scan stitch: chain $chain has [llength $ordered] flops, from [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
}

# Stitch each clock's flops into its own chains
foreach {clock chain_numbers} [list clk $::env(PNC_SCAN_CLK_CHAINS) reg_clk $::env(PNC_SCAN_REG_CHAINS)] {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "scan stitch: no scan flops on $clock"
  }
  puts "scan stitch: [llength $flops] scan flops on $clock"
  foreach chain $chain_numbers ordered [order_chains $flops [llength $chain_numbers] $strips_per_chain] {
    stitch_chain $chain $ordered
  }
}
