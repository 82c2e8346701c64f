# Lane, scan shift mode

# Main clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank and twiddle SRAMs have a typical view only, so their delays are derated by 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# Scan enable
# Leave scan_en free, so that its paths to the scan flip-flops and the clock gates' test enables are timed
# against the shift clock, for the change between the last shift edge and the capture edge and back

# Port groups
set lane_inputs [get_ports {rst_n in_valid in_data[*] in_pilot out_ready csr_ici[*] scan_en scan_in[*]}]
set lane_outputs [get_ports {in_ready out_valid out_data[*] csr_fill_done scan_out[*]}]

# Drivers
# Leave the drivers out when TIMING_VIEWS is set, because a timing view would count the clock driver into every arc
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $lane_inputs
}

# Loads
set_load 10 $lane_outputs

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Keep the functional shares, so the port registers stay where the functional mode puts them
set input_share 0.55
set output_share 0.55

# Every port, scan included
set_input_delay {*}$outside -max [expr {$input_share * $period}] $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max [expr {$output_share * $period}] $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
