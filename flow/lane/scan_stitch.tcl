# Scan chain stitching

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# Collect the scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  error "scan stitch: no scan flops"
}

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

# Group the stages of each synchronizer that synthesis listed, first stage first
# A synchronizer's stages form one unit of the chain order, so they stay adjacent and no
# chain ends on a first stage, which the sign-off crossings check would fail.
set synchronizer_paths {}
set listing [open $::env(SCAN_SYNCHRONIZERS)]
foreach line [split [read $listing] \n] {
  if {[string trim $line] ne ""} {
    lappend synchronizer_paths [string trim $line]
  }
}
close $listing
set units {}
set groups {}
foreach inst $flops {
  set name [string map {\\ ""} [$inst getName]]
  set group ""
  foreach path $synchronizer_paths {
    if {[string first "$path." $name] == 0} {
      set group $path
      break
    }
  }
  if {$group ne ""} {
    dict lappend groups $group $inst
  } else {
    lappend units [list $inst]
  }
}
dict for {path members} $groups {
  set next {}
  set firsts {}
  foreach inst $members {
    set source [driving_inst [$inst findITerm D]]
    if {$source ne "" && [lsearch -exact $members $source] >= 0} {
      dict set next $source $inst
    } else {
      lappend firsts $inst
    }
  }

  # Walk each bit from its first stage, so that its stages follow each other
  set ordered {}
  foreach inst $firsts {
    while {$inst ne ""} {
      lappend ordered $inst
      set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
    }
  }
  if {[llength $ordered] != [llength $members]} {
    error "scan stitch: synchronizer $path has stages that no first stage leads to"
  }
  lappend units $ordered
  puts "scan stitch: synchronizer $path kept together, [llength $firsts] bits in [llength $ordered] stages"
}

# Place each unit at the mean of its flops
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
set placed {}
foreach unit $units {
  lappend placed [concat [unit_location $unit] [list $unit]]
}
set placed [lsort -real -index 0 $placed]

# Cut the west-to-east order into chains of equal length, then order each chain
# north to south and back over four strips of its band, so that it starts and ends
# near the pins on the north edge
set total [llength $placed]
set strips_per_chain 4
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last  [expr {($chain + 1) * $total / $chain_count - 1}]
  set band  [lrange $placed $first $last]
  set ordered {}
  for {set strip 0} {$strip < $strips_per_chain} {incr strip} {
    set strip_first [expr {$strip * [llength $band] / $strips_per_chain}]
    set strip_last  [expr {($strip + 1) * [llength $band] / $strips_per_chain - 1}]
    set strip_units [lsort -real -index 1 [lrange $band $strip_first $strip_last]]
    if {$strip % 2 == 0} {
      set strip_units [lreverse $strip_units]
    }
    foreach entry $strip_units {
      lappend ordered {*}[lindex $entry 2]
    }
  }
  lappend chains $ordered
}

# Connect the chains: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan stitch: no scan_en net"
}
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set chain 0
foreach ordered $chains {
  set previous [$block findNet "scan_in\[$chain\]"]
  if {$previous eq "NULL"} {
    error "scan stitch: no scan_in\[$chain\] net"
  }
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
  set port_net [$block findNet "scan_out\[$chain\]"]
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} {
      set tie [$term getInst]
      if {![string match TIELO* [[$tie getMaster] getName]]} {
        error "scan stitch: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
      }
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set last_box [[lindex $ordered end] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED

  set first_name [[lindex $ordered 0] getName]
  set last_name  [[lindex $ordered end] getName]
  puts "scan stitch: chain $chain has [llength $ordered] flops, from $first_name to $last_name"
  incr chain
}
