# Delay stages on the top's ports

# Delay each port of PNC_PORT_DELAY_PORTS on its own net, where its hold needs it, ahead of the hold repair
# A port with a minimum input delay of 0 ps from the mean clock arrival misses hold at the fast corner
# into its registers. The hold repair then buffers at their D pins, behind the data select that in_valid
# or out_ready also drives, and so lengthens those setup paths. A chain on the port's own net, which
# only the loads that miss take, delays no path from another start point. A later stage finds the
# chain that an earlier one left and lengthens it where its own wires ask for more.
proc delay_ports {stage parasitics} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target [expr {$::env(PNC_HOLD_SLACK_MARGIN) + $::env(PNC_PORT_DELAY_GUARD)}]

  # Keep every load's setup slack above a bound, so that no chain costs a port's critical path
  # A load whose setup slack would fall below it is left to the hold repair, and a chain grows
  # only while its loads keep one more buffer's delay at the slow corner above the bound.
  set setup_keep $::env(PNC_PORT_DELAY_SETUP_KEEP)
  set buffer_delay $::env(PNC_PORT_DELAY_BUFFER_PS)
  set port_delays {}
  foreach port [get_ports $::env(PNC_PORT_DELAY_PORTS)] {
    set port_name [get_full_name $port]

    # Find the port's own net, behind its port buffer
    set port_loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    set port_buffer [get_cells -of_objects $port_loads]
    if {[llength $port_loads] != 1 || ![string match BUF* [get_property $port_buffer ref_name]]} {
      error "$stage: $port_name has no port buffer to delay behind"
    }
    set net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]

    # Walk through the buffers that a repair put in series behind the port buffer
    while {1} {
      set net_loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $net_loads] != 1} {
        break
      }
      set series [get_cells -of_objects $net_loads]
      if {![string match BUF* [get_property $series ref_name]] || [string match portdelay* [get_full_name $series]]} {
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects $series -filter "direction == output"]]
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]

    # Follow the chain that an earlier stage hung on the net
    set chain {}
    set link_net $net
    while {1} {
      set link ""
      foreach pin [get_pins -of_objects $link_net -filter "direction == input"] {
        if {[string match portdelay* [get_full_name [get_cells -of_objects $pin]]]} {
          set link [get_full_name [get_cells -of_objects $pin]]
        }
      }
      if {$link eq ""} {
        break
      }
      lappend chain $link
      set link_net [get_nets -of_objects [get_pins $link/Y]]
    }
    set found [llength $chain]
    if {$found > 0} {
      unset_dont_touch [get_cells $chain]
      set port_own_loads {}
      foreach pin $loads {
        if {[get_full_name [get_cells -of_objects $pin]] ne [lindex $chain 0]} {
          lappend port_own_loads $pin
        }
      }
      set loads [concat $port_own_loads [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $chain end]/Y]] \
        -filter "direction == input"]]
    }

    # Hang the loads whose hold slack lies under the target behind a chain of buffers beside them
    # Taking a load off the port's net speeds up the loads that stay, so every round looks at them
    # again. The chain stops at eight buffers, far more than any port has needed, to avoid a runaway
    # on a port whose hold no delay can mend.
    set before {}
    for {set round 0} {$round < 16} {incr round} {
      set short_loads {}
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set load_cell [get_full_name [get_cells -of_objects $pin]]
        if {$load_cell ne [lindex $chain 0] && ![[$block findInst $load_cell] isDoNotTouch]
            && [get_property $pin slack_min] < $target && [get_property $pin slack_max] > $setup_keep} {
          lappend short_loads $pin
        }
      }
      if {[llength $chain] > 0} {
        set chain_net [get_nets -of_objects [get_pins [lindex $chain end]/Y]]
        set chain_loads [get_pins -of_objects $chain_net -filter "direction == input"]
        set slack [tcl::mathfunc::min {*}[lmap pin $chain_loads {get_property $pin slack_min}]]
        set setup_slack [tcl::mathfunc::min {*}[lmap pin $chain_loads {get_property $pin slack_max}]]
        if {$before eq ""} {
          set before $slack
        }
      }
      if {$before eq "" && [llength $short_loads] > 0} {
        set before [tcl::mathfunc::min {*}[lmap pin $short_loads {get_property $pin slack_min}]]
      }

      # Start the chain, move the new short loads to its end, or lengthen it
      if {[llength $short_loads] > 0 && [llength $chain] == 0} {
        set location [list 0.0 0.0]
        foreach pin $short_loads {
          lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
          set location [list [expr {[lindex $location 0] + double($x) / $dbu / [llength $short_loads]}] \
                             [expr {[lindex $location 1] + double($y) / $dbu / [llength $short_loads]}]]
        }
        insert_buffer -buffer_cell $::env(PNC_PORT_DELAY_BUFFER) -load_pins $short_loads \
          -location $location -buffer_name portdelay -net_name portdelay_net
        lappend chain [get_full_name [get_cells -of_objects [get_pins -of_objects \
          [get_nets -of_objects [lindex $short_loads 0]] -filter "direction == output"]]]
      } elseif {[llength $short_loads] > 0} {
        set chain_db_net [$block findNet [get_full_name $chain_net]]
        foreach pin $short_loads {
          set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
          set term [$inst findITerm [get_property $pin lib_pin_name]]
          $term disconnect
          $term connect $chain_db_net
        }
        estimate_parasitics $parasitics
      } elseif {[llength $chain] > 0 && $slack < $target && $setup_slack > $setup_keep + $buffer_delay && [llength $chain] < 8} {
        # Lengthen the chain at its end, because the layout tool inserts before no single load of a port
        # buffer's net, which is kept from repair
        lassign [[$block findInst [lindex $chain end]] getLocation] x y
        insert_buffer -buffer_cell $::env(PNC_PORT_DELAY_BUFFER) -load_pins $chain_loads \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name portdelay -net_name portdelay_net
        lappend chain [get_full_name [get_cells -of_objects [get_pins -of_objects \
          [get_nets -of_objects [lindex $chain_loads 0]] -filter "direction == output"]]]
      } else {
        break
      }
    }
    if {[llength $chain] == 0} {
      continue
    }
    set chain_loads [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $chain end]/Y]] -filter "direction == input"]
    set slack [tcl::mathfunc::min {*}[lmap pin $chain_loads {get_property $pin slack_min}]]
    set chain [get_cells $chain]
    set_dont_touch $chain
    lappend port_delays {*}$chain
    puts [format "%s: port delay on %s, %d buffers (%d found) before %d of %d loads, hold %.1f to %.1f ps" \
      $stage $port_name [llength $chain] $found [llength $chain_loads] [llength $loads] $before $slack]
  }
  puts "$stage: [llength $port_delays] port delay buffers in place and kept"
}
