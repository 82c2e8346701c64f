# Lane timing reports

# Report setup and hold, worst and total, at each corner
proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup %.1f ps, total %.1f ps; hold %.1f ps, total %.1f ps" $stage $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# Report the clock arrival at the registers and at each SRAM, late at the slow corner
proc report_clock_arrivals {stage} {
  set arrivals {}
  set spares 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
    if {[string match spare_* [get_full_name $pin]]} {
      incr spares
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  puts "$stage: $spares spare flip-flops with tied clocks left out of the arrivals"
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%s: registers clocked from %.1f to %.1f ps, mean %.1f ps" $stage \
    [lindex $arrivals 0] [lindex $arrivals end] $mean]
  foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    set clock_pin [get_pins -of_objects $cell -filter "name == clk"]
    set arrival [get_property $clock_pin arrival_max_rise]
    puts [format "%s: %s clocked at %.1f ps, %.1f ps before the mean" $stage [get_full_name $cell] \
      $arrival [expr {$mean - $arrival}]]
  }
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner
    report_clock_skew -scenes $corner
  }
}
