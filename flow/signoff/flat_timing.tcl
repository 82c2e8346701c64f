# Flat timing of both levels

set corner $::env(FLAT_CORNER)
set checks $::env(FLAT_CHECKS)
set results $::env(RESULTS_DIR)
set failures {}
foreach check $checks {
  if {$check ni {setup hold}} {
    puts "flat: FAIL unknown check $check"
    exit 1
  }
}
puts "flat: [join $checks { and }] at the $corner corner"

# Read the timer's own settings
# They must make the timer read each cell's tables as the sign-off command's timer does.
if {[info exists ::env(FLAT_TIMING_SETUP)]} {
  source $::env(FLAT_TIMING_SETUP)
}

# Read the corner's libraries, SRAM views included
foreach lib_file $::env(FLAT_LIB_FILES) {
  read_liberty $lib_file
}
set libraries [lmap library [get_libs *] {get_name $library}]

# Read both netlists and link the top flat
# No LEF is read, so the design is linked from Liberty alone. Tap cells have no timing view and become empty boxes.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design $::env(PNC_DESIGN_NAME)

# Check that every lane is linked to the lane's netlist
set lanes [lsort [lmap lane [get_cells -filter "ref_name == $::env(DESIGN_NAME)"] {get_full_name $lane}]]
set linked [llength [lsearch -all -inline [lmap lane $lanes {get_property [get_cells $lane] is_hierarchical}] 1]]
puts "flat: lanes $lanes, $linked of [llength $lanes] linked to $::env(FLAT_LANE_NETLIST)"
if {[llength $lanes] != $::env(FLAT_LANE_COUNT) || $linked != [llength $lanes]} {
  lappend failures "[llength $lanes] lanes found and $linked linked, $::env(FLAT_LANE_COUNT) expected"
}

# Check that every cell but the taps has a timing view
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [$cell liberty_cell] eq "NULL"} {
    lappend unlinked [get_property $cell ref_name]
  }
}
set unlinked [lsearch -all -inline -not [lsort -unique $unlinked] TAPCELL*]
if {[llength $unlinked]} {
  lappend failures "cells without a timing view: $unlinked"
}
puts "flat: [llength [get_cells -hierarchical *]] instances, cells without a timing view other than taps: [llength $unlinked]"

# Give each mode a scene of this corner
foreach {mode constraints} $::env(FLAT_CONSTRAINTS) {
  set_mode $mode
}
foreach {mode constraints} $::env(FLAT_CONSTRAINTS) {
  define_scene $mode -mode $mode -liberty $libraries
}

# Read the top's parasitics, then the lane's once for each copy
read_spef $::env(FLAT_TOP_PARASITICS)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_PARASITICS)
}
puts "flat: parasitics of the top from $::env(FLAT_TOP_PARASITICS), of each lane from $::env(FLAT_LANE_PARASITICS)"

# Check that every driver with a load has parasitics
# Spare cells and unused outputs of full adders drive nothing, so they have none. Tie cells hold
# constants, and the estimate from the placement leaves their nets out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net [get_nets -quiet $name]
  } elseif {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
puts "flat: [regexp -inline {Found \d+ unannotated drivers} $annotation], $unannotated of them with loads"
if {$unannotated} {
  lappend failures "$unannotated drivers with loads have no parasitics"
}

# Find the lanes' SRAMs
set lane_srams {}
foreach cell [get_cells -hierarchical -filter "is_memory"] {
  if {[lsearch -exact $lanes [lindex [split [get_full_name $cell] /] 0]] >= 0} {
    lappend lane_srams $cell
  }
}
puts "flat: [llength $lane_srams] SRAMs inside the lanes"

# Read each mode's constraints with propagated clocks
# The top's constraints cannot name the lanes' SRAMs, so their 10% derate for the typical-only view is set here.
set ::clock_tree_built 1
foreach {mode constraints} $::env(FLAT_CONSTRAINTS) {
  set_mode $mode
  read_sdc $constraints
  set_timing_derate -early 0.90 -cell_delay $lane_srams
  set_timing_derate -late 1.10 -cell_delay $lane_srams
  set_propagated_clock [all_clocks]
  puts "flat: $mode mode from $constraints"
}

# Return the paths through these pins, and through a second list after them, worst first
proc paths_through {mode side pins {later {}}} {
  set through [list -through $pins]
  if {[llength $later]} {
    lappend through -through $later
  }
  return [find_timing_paths {*}$through -path_delay $side -scenes $mode -group_path_count 1 -sort_by_slack]
}

# Return the slack of the first path
proc worst_of {paths} {
  if {![llength $paths]} {
    return "no path"
  }
  return [format "%+.1f ps" [get_property [lindex $paths 0] slack]]
}

# Append a heading and a report of the paths through these pins to a file
proc report_through {file_name heading mode side pins {later {}}} {
  set stream [open $file_name a]
  puts $stream "\n$heading\n"
  close $stream
  set through [list -through $pins]
  if {[llength $later]} {
    lappend through -through $later
  }
  report_checks {*}$through -path_delay $side -scenes $mode -group_path_count 5 -endpoint_path_count 1 -format end >> $file_name
  report_checks {*}$through -path_delay $side -scenes $mode -format full_clock_expanded -digits 1 >> $file_name
}

# Find every register and SRAM clock pin of both levels
set clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF* || ref_name =~ DFF*"] -filter "name == CLK"]
lappend clock_pins {*}[get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "name == clk"]

# Report each mode: the clock pins without a clock, the worst paths, then the paths that cross a lane's edge
foreach mode [dict keys $::env(FLAT_CONSTRAINTS)] {
  set_mode $mode
  set unclocked 0
  set spares 0
  foreach pin $clock_pins {
    if {[llength [get_property $pin clocks]] == 0} {
      # A spare flip-flop's clock is tied low until an ECO takes it
      if {[regexp {(^|/)spare_[^/]*/CLK$} [get_full_name $pin]]} {
        incr spares
      } else {
        incr unclocked
      }
    }
  }
  puts "flat: $mode: $spares spare flip-flops with tied clocks"
  puts "flat: $mode: $unclocked of [expr {[llength $clock_pins] - $spares}] register and SRAM clock pins without a clock"
  if {$unclocked} {
    lappend failures "$mode: $unclocked register and SRAM clock pins without a clock"
  }
  foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set paths [find_timing_paths -path_delay $side -scenes $mode -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      lappend failures "$mode: no path is timed"
      puts "flat: $mode $check at $corner: no path is timed"
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    set failing [find_timing_paths -path_delay $side -scenes $mode -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    set total [tcl::mathop::+ 0.0 {*}[lmap path $failing {get_property $path slack}]]
    puts [format "flat: %s %s at %s: worst %+.1f ps, total %.1f ps, %d failing endpoints" \
      $mode $check $corner $worst $total [llength $failing]]
    if {$worst < 0} {
      lappend failures [format "%s %s at %s: worst slack %+.1f ps" $mode $check $corner $worst]
    }

    # Report the worst paths
    set report $results/${check}_${corner}_$mode.rpt
    report_checks -path_delay $side -scenes $mode -group_path_count 20 -endpoint_path_count 1 -format end > $report
    report_checks -path_delay $side -scenes $mode -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report

    # Report the paths into, out of and between lanes
    set crossing $results/${check}_${corner}_${mode}_lanes.rpt
    close [open $crossing w]
    set all_inputs {}
    set all_outputs {}
    foreach lane $lanes {
      set inputs [get_pins $lane/* -filter "direction == input"]
      set outputs [get_pins $lane/* -filter "direction == output"]
      lappend all_inputs {*}$inputs
      lappend all_outputs {*}$outputs
      set into [worst_of [paths_through $mode $side $inputs]]
      set out [worst_of [paths_through $mode $side $outputs]]
      puts "flat: $mode $check at $corner, $lane: into $into, out of $out"
      report_through $crossing "Paths into $lane" $mode $side $inputs
      report_through $crossing "Paths out of $lane" $mode $side $outputs
    }
    puts "flat: $mode $check at $corner, lane to lane: [worst_of [paths_through $mode $side $all_outputs $all_inputs]]"
    report_through $crossing "Paths from lane to lane" $mode $side $all_outputs $all_inputs
    puts "flat: paths in $report, crossings in $crossing"

    # Report the worst path from each port of FLAT_PORT_PATHS, with its hold and port delay buffers
    if {[info exists ::env(FLAT_PORT_PATHS)] && $::env(FLAT_PORT_PATHS) ne ""} {
      set port_report $results/ports_${check}_${corner}_$mode.rpt
      close [open $port_report w]
      foreach entry $::env(FLAT_PORT_PATHS) {
        # An entry PORT:MODE is reported in that mode alone
        lassign [split $entry :] port only
        if {$only ne "" && $only ne $mode} {
          continue
        }
        set path [find_timing_paths -from [get_ports $port] -path_delay $side -scenes $mode -group_path_count 1 -sort_by_slack]
        if {![llength $path]} {
          lappend failures "$mode: no path from $port"
          continue
        }
        set holds 0
        set delays 0
        foreach point [get_property [lindex $path 0] points] {
          # The timer has refused the pin of a point on a failing hold path, which then fails the run here
          if {[catch {get_property $point pin} pin]} {
            lappend failures "$mode $check at $corner: the path from $port could not be read: $pin"
            break
          }
          if {[get_property $pin direction] ne "output"} {
            continue
          }
          set cell [get_full_name [get_cells -of_objects $pin]]
          if {[regexp {(^|/)hold[0-9]+$} $cell]} {
            incr holds
          } elseif {[regexp {(^|/)portdelay[0-9]+$} $cell]} {
            incr delays
          }
        }
        puts [format "flat: %s %s at %s from %s: %+.1f ps to %s, %d hold buffers and %d port delay buffers on the path" \
          $mode $check $corner $port [get_property [lindex $path 0] slack] \
          [get_full_name [get_property [lindex $path 0] endpoint]] $holds $delays]
        report_checks -from [get_ports $port] -path_delay $side -scenes $mode -format full -digits 1 >> $port_report
      }
    }
  }
}

# Fail on any negative slack or any check that could not run
if {[llength $failures]} {
  foreach failure $failures {
    puts "flat: FAIL $failure"
  }
  exit 1
}
puts "flat: PASS [join $checks { and }] at the $corner corner"
