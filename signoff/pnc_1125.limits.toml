# Soapstone-PNC top level, 1.125 GHz speed grade: the specification's limits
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

# SRAM power for the drop analysis: 14 mW at 1.0625 GHz, scaled to 1.125 GHz and rounded up
[power]
macro_mw = { fakeram_256x128 = 14.9 }

# main clock, 1.125 GHz (period rounded down)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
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

# ingress from the equalizer: 376 ps of 0.941 ns, the same share of the period
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.444]

# egress to the demapper: 470 ps of 0.941 ns, the same share of the period
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.444]

# register port
[[timing.port]]
name = "csr_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained throughput: four 768-subcarrier allocations in each 120 kHz symbol, in the cycles of the 1.0625 GHz part
[[goal]]
figure = "bench_symbol_cycles"
max = 9480
