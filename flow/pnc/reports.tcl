# Top timing reports

# Report setup and hold, worst and total, at each corner
proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup %.1f ps, total %.1f ps; hold %.1f ps, total %.1f ps" $stage $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# Return the early and late arrival of a rising clock edge at a pin, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "([get_name [get_clocks $::env(PNC_CLOCK_PORT)]] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return [list $early $late]
}

# Return the clock pins of the flip-flops on clk, gated ones included
proc clock_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $::env(PNC_CLOCK_PORT)] -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Write the clock arrival at every clk register, SRAM and lane clock pin, one file a corner
# Lane pins count from the top's clock pin; the clock report adds the lane's own arrivals behind them.
proc write_clock_arrivals {stage} {
  set register_pins [clock_register_pins]
  set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
  set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == pnc_lane"] -filter "name == clk"]
  set spare_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"]
  set spare_pins [lsearch -all -inline -glob [lmap pin $spare_pins {get_full_name $pin}] spare_*]
  set spare_pins [lmap name $spare_pins {get_pins $name}]
  foreach pin $spare_pins {
    if {[lsearch -exact [lmap other $register_pins {get_full_name $other}] [get_full_name $pin]] >= 0} {
      error "spare flip-flop [get_full_name $pin] is clocked"
    }
  }
  foreach corner {slow fast} {
    set file_name $::env(RESULTS_DIR)/clock_arrivals_$corner.tsv
    set stream [open $file_name w]
    puts $stream "# Clock arrivals in $::env(PNC_DESIGN_NAME) at the $corner corner, written by flow/pnc/reports.tcl"
    puts $stream "pin\tkind\tlate_ps\tearly_ps"
    foreach {kind pins} [list register $register_pins sram $sram_pins lane $lane_pins] {
      foreach pin $pins {
        lassign [clock_arrival $pin $corner] early late
        puts $stream [format "%s\t%s\t%.2f\t%.2f" [get_full_name $pin] $kind $late $early]
      }
    }

    # List the spare flip-flops apart: their clocks are tied, so they have no arrival
    foreach pin $spare_pins {
      puts $stream [format "%s\tspare\t-\t-" [get_full_name $pin]]
    }
    close $stream
    puts "$stage: clock arrivals of [llength $register_pins] registers, [llength $sram_pins] SRAMs and [llength $lane_pins] lanes, and [llength $spare_pins] spare flip-flops without a clock, in $file_name"
  }
}

# Return the count of markers in a report of the router
proc count_markers {file_name} {
  if {![file exists $file_name]} {
    return 0
  }
  set stream [open $file_name]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $markers
}

# Extract the stage's wires from its DEF, time both corners on them and write the clock arrivals
# OpenROAD extracts, because its resistor network is the one that the sign-off timer reads. The layout
# tool's own extraction has the same totals, but on some long M7 nets the timer then read slews up to
# 29% below the sign-off's.
proc extract_and_report {stage} {
  set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).def
  set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).spef
  exec openroad -exit -no_splash -threads $::env(NUM_CORES) flow/pnc/extract.tcl >& $::env(RESULTS_DIR)/extract.log
  puts "$stage: extracted in OpenROAD, log in $::env(RESULTS_DIR)/extract.log"
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(PNC_DESIGN_NAME).spef
  }
  report_corners "$stage: extracted"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end
  write_clock_arrivals "$stage: extracted"
}
