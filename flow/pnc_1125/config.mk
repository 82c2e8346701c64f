# 1.125 GHz top settings, read after the top's own

# Constraints at 0.888 ns
export PNC_SDC                = constraints/pnc_1125_func.sdc

# The 1.125 GHz lane, as its views give it
export PNC_LANE_LEF           = $(BUILD)/lane_1125/pnc_lane.lef
export PNC_LANE_LIB           = $(BUILD)/lane_1125/pnc_lane_slow.lib
export PNC_LANE_FAST_LIB      = $(BUILD)/lane_1125/pnc_lane_fast.lib
export PNC_LANE_TYPICAL_LIB   = $(BUILD)/lane_1125/pnc_lane_typical.lib
export PNC_LANE_GDS           = $(BUILD)/lane_1125/final/pnc_lane.gds
export PNC_LANE_ARRIVALS      = $(BUILD)/lane_1125/abstract/slow/clock_arrivals.tsv
export PNC_LANE_FAST_ARRIVALS = $(BUILD)/lane_1125/abstract/fast/clock_arrivals.tsv

# Ingress handshake in the middle of the ingress pins, where the skid buffer's 128 enables are placed
# At the north end of the stretch in_valid reached the skid registers with the least slack of any top
# input at 0.888 ns (+55.0 ps in the released 2x2 top).
export PNC_MIDDLE_PORTS       = in_valid in_ready

# Lane columns a whole number of strap pitches apart, 8.42 um between them
# At 10.04 um the east lanes' middle fell 1.62 um from its supply pair, and the drop on VSS reached 1.69%
# at u_lane3 against the top's 1.2% (speed-02).
export PNC_LANE_COLUMN_STEP   = $(PNC_STRAP_PITCH)

# Central channel one row wider, 10.53 um: with the lane columns 8.42 um apart, repair on the global routes
# left one gcell edge of the central channel over capacity (21 of 20 horizontal tracks), where the east lanes'
# ingress pins meet the egress nets of the west lanes that pass them (speed-02)
export PNC_LANE_CHANNEL       = 10.5

# Delay stages on the ingress data and out_ready, as in the area revision's top
# The hold repair put six buffers at the reorder reader's skid inputs behind out_ready, and the flat timing
# of that path read -15.4 ps at 0.888 ns.
export PNC_PORT_DELAY_PORTS      = in_data[*] out_ready
export PNC_PORT_DELAY_BUFFER     = BUFx2_ASAP7_75t_R
export PNC_PORT_DELAY_GUARD      = 5
export PNC_PORT_DELAY_SETUP_KEEP = 60
export PNC_PORT_DELAY_BUFFER_PS  = 35
