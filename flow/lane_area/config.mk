# Area revision lane settings, read after the lane's own

# Let synthesis remove registers that are constant from reset and join those that are equal, at its highest effort
# The production lane keeps every register as written (641 bits of them constant or copies), which costs
# 9.3% of its cell area at the floorplan; the equivalence proof covers the joined registers.
export SYNTH_REGISTER_POLICY = free
export SYNTH_EFFORT          = max

# Derive the core anew at 54% from this lane's netlist and spare pool, never keeping the frozen core
export CORE_UTILIZATION_BAND = -1
