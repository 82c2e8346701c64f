# Soapstone-PNC top level: the specification's limits
kind = "block"
kit = "asap7"

# twice the top's own estimate of 12,000 cells
cells = 24000

# 2% static drop in all, shared with the lane's 0.8%
[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
[power]
macro_mw = { fakeram_256x128 = 14.0 }

# main clock, 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# register clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# ingress from the equalizer
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.470]

# egress to the demapper
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.470]

# register port
[[timing.port]]
name = "csr_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained throughput: four 768-subcarrier allocations in each 120 kHz symbol
[[goal]]
figure = "bench_symbol_cycles"
max = 9480

# outline at RTL freeze: 452.79 x 284.04 um, from the lanes at 54% utilization, 10 um channels and the columns
[[goal]]
figure = "die_area_um2"
max = 128612
