# Flow checks

set block [ord::get_db_block]
set findings {}

# Find constraints that name nothing
foreach line [split $sdc_messages \n] {
  if {[regexp {^\[WARNING STA-[0-9]+\] .*(not found|does nothing)} $line]} {
    lappend findings "constraint: $line"
  }
}

# Find unconstrained endpoints
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set report [utl::redirectStringEnd]
foreach line [split $report \n] {
  if {[regexp {^  (\S+)$} $line -> endpoint]} {
    lappend findings "unconstrained endpoint: $endpoint"
  }
}

# Check each macro: fixed, turned as planned, inside the core, clear of the others and of the rows
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend findings "macro: $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend findings "macro: $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro: $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend findings "macro: $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]
        && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend findings "macro: $name lies over row [$row getName]"
      break
    }
  }
}

# Check that every cell stands legally in a row
if {[catch {check_placement -verbose -report_file_name $::env(RESULTS_DIR)/placement.rpt} message]} {
  lappend findings "placement: $message"
}

# Check that every supply pin has its net and the grid holds together
set open_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend findings "supply: [$inst getName]/[[$term getMTerm] getName] is not connected"
      incr open_supplies
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    lappend findings "supply: grid of $supply: $message"
  }
  set net [$block findNet $supply]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend findings "supply: $supply has no pin"
  }
}
puts "checks: [llength $macros] macros and [llength [$block getInsts]] instances checked"

# Report the findings in checks.rpt, and fail the stage on any of them
set report_file [open $::env(RESULTS_DIR)/checks.rpt w]
foreach finding $findings {
  puts $report_file $finding
}
close $report_file
if {[llength $findings] > 0} {
  foreach finding [lrange $findings 0 19] {
    puts "checks: $finding"
  }
  error "checks: [llength $findings] findings, listed in $::env(RESULTS_DIR)/checks.rpt"
}
puts "checks: passed"
