# 1.125 GHz lane settings, read after the lane's own

# Derive the core anew at 54% from this lane's netlist and spare pool, never keeping the frozen core
# The frozen core still sizes the spare pool's estimate, as it did for the frozen lane.
export CORE_UTILIZATION_BAND = -1
