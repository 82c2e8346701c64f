# Column top settings, read after the top's own

# Released metal ECO lane, as the hand-off gives it
export PNC_LANE_LEF           = $(BUILD)/lane_metal/pnc_lane.lef
export PNC_LANE_LIB           = $(BUILD)/lane_metal/pnc_lane_slow.lib
export PNC_LANE_FAST_LIB      = $(BUILD)/lane_metal/pnc_lane_fast.lib
export PNC_LANE_TYPICAL_LIB   = $(BUILD)/lane_metal/pnc_lane_typical.lib
export PNC_LANE_GDS           = $(BUILD)/lane_metal/final/pnc_lane.gds
export PNC_LANE_ARRIVALS      = $(BUILD)/lane_metal/abstract/slow/clock_arrivals.tsv
export PNC_LANE_FAST_ARRIVALS = $(BUILD)/lane_metal/abstract/fast/clock_arrivals.tsv

# The 2x2 top's synthesized netlist, since the RTL is the same
export PNC_NETLIST            = $(BUILD)/pnc/synth/$(PNC_DESIGN_NAME).v

# Lanes in one column, the two pairs facing channels A and B, the middle pair back to back
export PNC_LANE_COLUMNS       = 1
export PNC_LANE_ROWS          = 4

# A slot between the equalizer and the demapper, about twice as tall as wide: the south strip is what
# the locked outline area leaves once the lane column and the east column are set
export PNC_SOUTH_STRIP        = 13.5

# Die width over height: the height 1.8 to 2.2 times the width
export PNC_ASPECT_RANGE       = 0.4545 0.5556

# Two reorder macros across and three high, stacked around the middle of the lane column, facing each
# other across one pin channel. Facing the east edge, the east macros' pins shared their channel with the
# egress pins, and global routing overflowed there by one track.
# The 10.8 um between rows holds logic and the nets that run east and west between the macros.
export PNC_MACRO_COLUMNS      = 2
export PNC_MACRO_ROWS         = 3
export PNC_MACRO_ROW_GAP      = 10.8
export PNC_MACRO_FIRST_FACES  = east

# The shared channel takes, beside the input hold buffers of two macros, the reader's and writers' data
# registers of all six and their nets between the rows. Global routing after repair overflowed there by
# one track at 8.64 um (horizontal, at a pin face) and again at 9.72 um (vertical), so it takes 2.16 um
# from the logic channel beside the lanes, which no pin faces.
export PNC_MACRO_PIN_CHANNEL    = 7.56
export PNC_MACRO_SHARED_CHANNEL = 10.8

# Scan ports of the northern pair on the north edge, so that each lane's cross only the lane beside them
# On the south edge the scan outputs of lanes 2 and 3 crossed three lanes and missed their 470 ps output
# budget by up to 141 ps in the first layout.
export PNC_SCAN_NORTH_LANES   = 2 3
