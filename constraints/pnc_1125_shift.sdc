# Top level, scan shift mode, 1.125 GHz speed grade

# Main clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The reorder buffer SRAMs have a typical view only, so their delays are derated by 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan enable
# Leave scan_en free, so that its paths to the scan flip-flops and the clock gates' test enables are timed
# against the shift clocks, for the change between the last shift edge and the capture edge and back

# Port groups
set clk_inputs [get_ports {in_valid in_data[*] out_ready}]
set clk_outputs [get_ports {in_ready out_valid out_data[*]}]
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set reset_inputs [get_ports {rst_n reg_rst_n}]

# Scan chain 19 holds the reg_clk flip-flops, chains 0 to 18 the clk ones
set clk_chains {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_chains $chain
}
set clk_scan_inputs [get_ports [lmap chain $clk_chains {format {scan_in[%d]} $chain}]]
set clk_scan_outputs [get_ports [lmap chain $clk_chains {format {scan_out[%d]} $chain}]]
set register_scan_inputs [get_ports {scan_in[19]}]
set register_scan_outputs [get_ports {scan_out[19]}]

# Drivers
# Leave the drivers out when TIMING_VIEWS is set, because a timing view would count the clock driver into every arc
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $clk_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $register_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in[*]}]
}

# Loads
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Ingress and egress, held to their functional budgets
set_input_delay {*}$clk_outside -max 355 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 444 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Register port
set_input_delay {*}$register_outside -max 4000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# Scan ports, held to the budgets of their clock's functional ports, so the chain ends stay by their pins
set_input_delay {*}$clk_outside -max 355 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$register_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$register_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$clk_outside -max 355 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 444 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$register_outside -max 4000 $register_scan_inputs
set_input_delay {*}$register_outside -min 0 $register_scan_inputs
set_output_delay {*}$register_outside -max 4000 $register_scan_outputs
set_output_delay {*}$register_outside -min 0 $register_scan_outputs

# Clock domain crossings
# No chain crosses between the clocks. The functional crossings keep the bound of the functional mode, one
# functional clk period, because the layout is the same in both modes.
set_max_delay 888 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# Bound the acknowledge level, the clk reset level and the held read data on their way into reg_clk the same
# way, so that the read data settles before the synchronized acknowledge takes it
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# The two clocks have no phase relation, so a hold check between them means nothing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Nor in the other direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# scan_en is one port for the flip-flops and clock gates of both clocks, with a budget against each, so each
# clock's launch is also a crossing into the other's registers. Bound all its paths by one shift period,
# which the functional bound of one clk period cannot hold: the input delay and the reference latency
# alone take 0.9 ns.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]

# Asynchronous resets
# Both resets are asserted without a clock and released through reset synchronizers, so they have no input delay.
# Bound them to one clk period, which keeps their nets short and their skew inside a cycle.
set_max_delay 888 -ignore_clock_latency -from $reset_inputs

# A reset synchronizer resolves its own release, so the resets have no hold check
set_false_path -hold -from $reset_inputs
