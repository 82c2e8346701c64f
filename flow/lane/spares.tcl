# Spare cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set unit  $::env(SPARE_UNIT)

# Find the middle of the unit that the planned functional change touches
set x_sum 0.0
set y_sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {![string match "$unit.*" [$inst getName]] && ![string match "*.$unit.*" [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x_sum [expr {$x_sum + [$box xMin]}]
  set y_sum [expr {$y_sum + [$box yMin]}]
  incr count
}
if {$count == 0} {
  error "spares: no cells of $unit"
}
set center_x [expr {round($x_sum / $count)}]
set center_y [expr {round($y_sum / $count)}]
puts [format "spares: %s has %d cells around %.2f %.2f um" $unit $count \
  [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]

# Note the places taken by fixed cells, to keep the spares legal
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend taken [$inst getBBox]
  }
}
proc is_free {x_min y_min x_max y_max} {
  global taken
  foreach box $taken {
    if {$x_min < [$box xMax] && $x_max > [$box xMin] && $y_min < [$box yMax] && $y_max > [$box yMin]} {
      return 0
    }
  }
  return 1
}

# Sort the rows by distance from the middle
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $center_x && [$box xMax] >= $center_x} {
    lappend rows [list [expr {abs([$box yMin] - $center_y)}] $row]
  }
}
set rows [lsort -integer -index 0 $rows]

# Make the spares, a tie cell for each row of them
set spares {}
set spare_count 0
foreach {cell number} $::env(SPARE_CELLS) {
  set master [$db findMaster ${cell}_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  for {set index 0} {$index < $number} {incr index} {
    lappend spares [odb::dbInst_create $block $master "spare_${cell}_$index"]
    incr spare_count
  }
}
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin    [lindex $::env(TIELO_CELL_AND_PORT) 1]

# Put the spares in rows near the middle, a site apart, each row tied low by its own cell
# The spares are fixed and marked dont_touch, so that no later step moves or removes them.
set per_row $::env(SPARE_CELLS_PER_ROW)
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_index 0
set tie_count 0
while {[llength $spares] > 0} {
  if {$row_index >= [llength $rows]} {
    error "spares: no room near $unit for [llength $spares] more spares"
  }
  set row [lindex $rows $row_index 1]
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set orient [$row getOrient]
  incr row_index

  # Take this row's share, tie cell first, and place each on the next free sites
  set group [lrange $spares 0 [expr {$per_row - 1}]]
  set spares [lrange $spares $per_row end]
  set tie [odb::dbInst_create $block $tie_master "spare_tie_$tie_count"]
  set tie_net [odb::dbNet_create $block "spare_tie_${tie_count}_net"]
  [$tie findITerm $tie_pin] connect $tie_net
  incr tie_count
  set x [expr {$center_x - ($center_x - [$row_box xMin]) % $site_width}]
  foreach inst [concat [list $tie] $group] {
    set width [[$inst getMaster] getWidth]
    while {![is_free $x $y [expr {$x + $width}] [expr {$y + [$row_box dy]}]]} {
      set x [expr {$x + $site_width}]
      if {$x + $width > [$row_box xMax]} {
        error "spares: row [$row getName] is full"
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken [$inst getBBox]
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && $inst ne $tie} {
        $term connect $tie_net
      }
    }
    $inst setDoNotTouch 1
    set x [expr {$x + $width + $site_width}]
  }
}
puts "spares: placed $spare_count spare cells and $tie_count tie cells in $row_index rows"
