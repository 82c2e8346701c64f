# Area revision top settings, read after the top's own

# This top's own synthesized netlist, which the parent make's setting would otherwise replace by the frozen top's
export PNC_NETLIST            = $(BUILD)/pnc_area/synth/$(PNC_DESIGN_NAME).v

# The area lane, as its views give it
export PNC_LANE_LEF           = $(BUILD)/lane_area/pnc_lane.lef
export PNC_LANE_LIB           = $(BUILD)/lane_area/pnc_lane_slow.lib
export PNC_LANE_FAST_LIB      = $(BUILD)/lane_area/pnc_lane_fast.lib
export PNC_LANE_TYPICAL_LIB   = $(BUILD)/lane_area/pnc_lane_typical.lib
export PNC_LANE_GDS           = $(BUILD)/lane_area/final/pnc_lane.gds
export PNC_LANE_ARRIVALS      = $(BUILD)/lane_area/abstract/slow/clock_arrivals.tsv
export PNC_LANE_FAST_ARRIVALS = $(BUILD)/lane_area/abstract/fast/clock_arrivals.tsv

# Lane columns a whole number of strap pitches apart, so that both columns' middles meet their M7 supply pairs
# as in the 1.125 GHz top, whose east lanes dropped 1.69% at 10.04 um apart (speed-02)
export PNC_LANE_COLUMN_STEP   = $(PNC_STRAP_PITCH)

# Port delay stages
# Delay the ingress and egress inputs on their own nets where hold at 0 ps minimum input delay needs it, so that
# the hold repair puts no buffers at the skid registers' D pins, on the in_valid and out_ready setup paths (ports-01)
export PNC_PORT_DELAY_PORTS   = in_data[*] out_ready
export PNC_PORT_DELAY_BUFFER  = BUFx2_ASAP7_75t_R
# Hold kept above the repair's margin, in ps, for the route stage's reading on the global routes
export PNC_PORT_DELAY_GUARD   = 5
# Setup slack in ps that every load keeps, and the delay of one chain buffer at the slow corner
# in_valid stays off the list: its short branch into the skid registers' data selects and its critical one
# through the take condition's buffer tree share the net that a chain would delay, which cost its flat path
# 65 ps in area-04. Without its chain out_ready's worst path took four hold buffers instead of two (area-07).
export PNC_PORT_DELAY_SETUP_KEEP = 60
export PNC_PORT_DELAY_BUFFER_PS  = 35

# Central channel two rows wider, 10.80 um
# With the lane columns 9.34 um apart, the first layout's global route overflowed by one of 17 horizontal tracks
# in the central channel at the east lanes' egress pins (area-02), as the 1.125 GHz top did at 8.42 um (speed-02).
# One row more left one edge at the east lanes' ingress pins over capacity by one of 26 tracks (area-05).
export PNC_LANE_CHANNEL       = 10.8

# Shared reorder pin channel 1.08 um wider, 9.72 um
# The same route overflowed by one of 31 vertical tracks at its mouth below the north macros (area-02).
export PNC_MACRO_SHARED_CHANNEL = 9.72

# Reorder SRAMs 20 ps ahead of the top's registers
# The area lane's registers spread over 51 ps, against 38 in the production lane, and at the 30 ps lead of the
# production top the earliest reorder SRAM and the latest lane register lay 101.8 ps apart at SS.
export PNC_SRAM_LEAD          = 20
