# Soapstone-PNC lane partition, 1.125 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"

# twice the lane's estimate of 25,000 cells
cells = 50000

# 2% static drop in all, shared with the top's 1.2%
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the drop analysis: 5 and 8 mW at 1.0625 GHz, scaled to 1.125 GHz and rounded up
[power]
macro_mw = { fakeram7_256x32 = 5.3, fakeram_256x64 = 8.5 }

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
