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

# Two reorder macros across and three high, stacked around the middle of the lane column
# The 10.8 um between rows holds the read data merge beside the read data pins.
export PNC_MACRO_COLUMNS      = 2
export PNC_MACRO_ROWS         = 3
export PNC_MACRO_ROW_GAP      = 10.8
