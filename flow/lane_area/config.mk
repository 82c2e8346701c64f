# Area revision lane settings, read after the lane's own

# Let synthesis remove registers that are constant from reset and join those that are equal, at its highest effort
# The production lane keeps every register as written (641 bits of them constant or copies), which costs
# 9.3% of its cell area at the floorplan; the equivalence proof covers the joined registers.
export SYNTH_REGISTER_POLICY = free
export SYNTH_EFFORT          = max

# Core derived at 54% from this lane's netlist and spare pool in its first layout (area-01), kept from then on
# The die goal leaves 3.9 um2, so a core derived anew on each build would pass it only while the cell area
# stays within 2.9 um2 of its first figure.
export CORE_FROZEN_SIZE      = 172.098 112.590
export CORE_UTILIZATION_BAND = 0.5
