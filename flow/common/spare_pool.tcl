# Spare cell pool

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the masters of one cluster, the tie cell first
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin    [lindex $::env(TIELO_CELL_AND_PORT) 1]
set cluster_cells {}
foreach {cell number} $::env(SPARE_CELLS) {
  set master [$db findMaster ${cell}_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  for {set index 0} {$index < $number} {incr index} {
    lappend cluster_cells [list $cell $index $master]
  }
}

# Place the widest cells first, so that the narrow ones fill around them
set cluster_cells [lsort -decreasing -integer -command {apply {{a b} {
  expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}
}}} $cluster_cells]

# Collect the rows, and the stretches of each row that fixed cells, macros and their halos take
set rows {}
foreach row [$block getRows] {
  lappend rows $row
}
set taken [dict create]
proc take {row_index x_min x_max} {
  global taken
  dict lappend taken $row_index [list $x_min $x_max]
}
set blockers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set status [$inst getPlacementStatus]
  if {[$master isBlock] || $status in {FIRM LOCKED COVER PLACED FIXED}} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend blockers [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Give each blocker to the rows that it overlaps, finding rows by their height
set rows_at [dict create]
set row_index 0
foreach row $rows {
  dict lappend rows_at [[$row getBBox] yMin] $row_index
  incr row_index
}
set row_base [expr {[[[lindex $rows 0] getBBox] yMin] % $row_height}]
foreach blocker $blockers {
  lassign $blocker x_min y_min x_max y_max
  set y [expr {$row_base + (($y_min - $row_base) / $row_height) * $row_height}]
  for {} {$y < $y_max} {incr y $row_height} {
    if {![dict exists $rows_at $y]} {
      continue
    }
    foreach row_index [dict get $rows_at $y] {
      set box [[lindex $rows $row_index] getBBox]
      if {$x_min < [$box xMax] && $x_max > [$box xMin] && $y_min < [$box yMax] && $y_max > [$box yMin]} {
        take $row_index $x_min $x_max
      }
    }
  }
}

# Find the free spot for a cell of this width in this row nearest to x, or nothing
proc free_spot {row_index width x} {
  global rows taken site_width
  set box [[lindex $rows $row_index] getBBox]
  set row_min [$box xMin]
  set row_max [$box xMax]
  set stretches {}
  if {[dict exists $taken $row_index]} {
    set stretches [lsort -integer -index 0 [dict get $taken $row_index]]
  }

  # Walk the gaps between taken stretches, keeping a site clear on each side
  set best ""
  set start $row_min
  foreach stretch [concat $stretches [list [list $row_max $row_max]]] {
    lassign $stretch taken_min taken_max
    set gap_min [expr {$start == $row_min ? $start : $start + $site_width}]
    set gap_max [expr {$taken_min == $row_max ? $taken_min : $taken_min - $site_width}]
    if {$gap_max - $gap_min >= $width} {
      set want [expr {min(max($x - $width / 2, $gap_min), $gap_max - $width)}]
      set want [expr {$row_min + (($want - $row_min + $site_width - 1) / $site_width) * $site_width}]
      if {$want + $width <= $gap_max && ($best eq "" || abs($want + $width / 2 - $x) < abs($best + $width / 2 - $x))} {
        set best $want
      }
    }
    set start [expr {max($start, $taken_max)}]
  }
  return $best
}

# Place one cell at the free spot nearest to x y, searching the rows outward
proc place_near {inst x y} {
  global rows dbu
  set search [expr {40 * $dbu}]
  set width [[$inst getMaster] getWidth]
  set candidates {}
  set row_index 0
  foreach row $rows {
    set box [$row getBBox]
    if {[$box xMin] < $x + $search && [$box xMax] > $x - $search} {
      lappend candidates [list [expr {abs([$box yMin] + [$box dy] / 2 - $y)}] $row_index]
    }
    incr row_index
  }
  set best ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate row_distance row_index
    if {$best ne "" && $row_distance >= [lindex $best 0]} {
      break
    }
    set spot [free_spot $row_index $width $x]
    if {$spot ne ""} {
      set distance [expr {$row_distance + abs($spot + $width / 2 - $x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row_index $spot]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no room for [$inst getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  }
  lassign $best distance row_index spot
  set row [lindex $rows $row_index]
  $inst setOrient [$row getOrient]
  $inst setLocation $spot [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  take $row_index $spot [expr {$spot + $width}]
}

# Build one cluster around x y: a tie cell, then every spare type, inputs tied low
# The spares are fixed and marked dont_touch, so that no later step moves, resizes or removes them.
set clusters {}
proc build_cluster {x y} {
  global block tie_master tie_pin cluster_cells clusters cluster_boxes
  set cluster [format "c%02d" [llength $clusters]]
  set tie [odb::dbInst_create $block $tie_master "spare_tie_$cluster"]
  set tie_net [odb::dbNet_create $block "spare_tie_${cluster}_net"]
  [$tie findITerm $tie_pin] connect $tie_net
  place_near $tie $x $y
  $tie setDoNotTouch 1
  set members [list $tie]
  foreach entry $cluster_cells {
    lassign $entry cell index master
    set inst [odb::dbInst_create $block $master "spare_${cluster}_${cell}_$index"]
    place_near $inst $x $y
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        $term connect $tie_net
      }
    }
    $inst setDoNotTouch 1
    lappend members $inst
  }
  lappend clusters $members
  lappend cluster_boxes [cluster_box $members]
}

# A point's distance to a cluster: to the farthest corner of the box of its cells' centers
# This bounds the distance to every spare of the cluster from above.
set cluster_boxes {}
proc cluster_box {members} {
  set x_min 1e18
  set y_min 1e18
  set x_max -1e18
  set y_max -1e18
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  return [list $x_min $y_min $x_max $y_max]
}
proc box_distance {box x y} {
  lassign $box x_min y_min x_max y_max
  expr {max(abs($x - $x_min), abs($x - $x_max)) + max(abs($y - $y_min), abs($y - $y_max))}
}
proc covered {x y} {
  global cluster_boxes reach
  foreach box $cluster_boxes {
    if {[box_distance $box $x $y] <= $reach} {
      return 1
    }
  }
  return 0
}

# Choose the points that every register must be near
# At the floorplan, every row is sampled, since registers can go anywhere in them.
# After placement, the registers themselves are the points.
set points {}
set step [expr {round($::env(SPARE_SAMPLE_STEP) * $dbu)}]
if {$::env(SPARE_POINTS) eq "rows"} {
  foreach row $rows {
    set box [$row getBBox]
    set y [expr {[$box yMin] + [$box dy] / 2}]
    if {($y / $row_height) % $::env(SPARE_SAMPLE_ROWS) != 0} {
      continue
    }
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
      lappend points [list $x $y]
    }
    lappend points [list [$box xMax] $y]
  }
} else {
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
if {[llength $points] == 0} {
  error "spares: no points to cover"
}
puts "spares: [llength $points] points to cover within $::env(SPARE_REACH) um"

# Place the clusters
# Over rows, a checkerboard of centers at pitch p covers every point within p
# (Manhattan) of a center, so it tiles the area. Over registers, clusters go one at a
# time where they cover the most registers still out of reach. Either pitch leaves room
# inside the reach for the cluster's own size and its shift to free sites.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
if {$::env(SPARE_POINTS) eq "rows"} {
  set x_min 1e18
  set y_min 1e18
  set x_max -1e18
  set y_max -1e18
  foreach point $points {
    lassign $point x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
  set column_count [expr {int(ceil(($x_max - $x_min) / double($pitch)))}]
  set line_count   [expr {int(ceil(($y_max - $y_min) / double($pitch)))}]
  set x_start [expr {($x_min + $x_max - $column_count * $pitch) / 2}]
  set y_start [expr {($y_min + $y_max - $line_count * $pitch) / 2}]
  for {set line 0} {$line <= $line_count} {incr line} {
    for {set column [expr {$line % 2}]} {$column <= $column_count} {incr column 2} {
      set x [expr {min(max($x_start + $column * $pitch, $x_min), $x_max)}]
      set y [expr {min(max($y_start + $line * $pitch, $y_min), $y_max)}]

      # Skip a center with no point to cover near it
      set near 0
      foreach point $points {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $pitch} {
          set near 1
          break
        }
      }
      if {$near && ![covered $x $y]} {
        build_cluster $x $y
      }
    }
  }
  puts "spares: [llength $clusters] clusters on the checkerboard"
} else {
  # Count the registers in bins of a fifth of the pitch
  set bin [expr {$pitch / 5}]
  set bins [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $point
  }
  while {1} {
    set open [dict create]
    dict for {key members} $bins {
      set count 0
      foreach point $members {
        if {![covered {*}$point]} {
          incr count
        }
      }
      if {$count > 0} {
        dict set open $key $count
      }
    }
    if {[dict size $open] == 0} {
      break
    }

    # Take the bin whose neighborhood holds the most registers out of reach
    set best ""
    set best_count 0
    dict for {key count} $open {
      lassign $key bx by
      set total 0
      dict for {other other_count} $open {
        lassign $other ox oy
        if {(abs($ox - $bx) + abs($oy - $by)) * $bin <= $pitch} {
          incr total $other_count
        }
      }
      if {$total > $best_count} {
        set best $key
        set best_count $total
      }
    }
    lassign $best bx by
    build_cluster [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}]

    # Stop where the free sites near a register are too far for any cluster to reach it
    set members [lindex $clusters end]
    set reached 0
    foreach point [dict get $bins $best] {
      if {[covered {*}$point]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lassign [lindex [dict get $bins $best] 0] x y
      error [format "spares: no free sites within reach of the registers near %.2f %.2f um" \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  puts "spares: [llength $clusters] clusters where the registers are"
}

# Add a cluster at each point still out of reach
set added 0
foreach point $points {
  lassign $point x y
  if {![covered $x $y]} {
    build_cluster $x $y
    incr added
  }
}

# Report the pool
set spare_count 0
foreach members $clusters {
  incr spare_count [expr {[llength $members] - 1}]
}
set far 0
foreach point $points {
  set nearest 1e18
  foreach box $cluster_boxes {
    set nearest [expr {min($nearest, [box_distance $box {*}$point])}]
  }
  set far [expr {max($far, $nearest)}]
}
puts [format "spares: %d clusters (%d added for gaps), %d spare cells and %d tie cells, farthest point %.2f um from a whole cluster" \
  [llength $clusters] $added $spare_count [llength $clusters] [expr {$far / double($dbu)}]]
if {$far > $reach} {
  error "spares: a point lies beyond the reach of every cluster"
}
