# Top flow settings

# Design
export PNC_DESIGN_NAME      = pnc_top
export PNC_SDC              = constraints/pnc_func.sdc
export PNC_LANE_LEF        ?= $(BUILD)/lane/pnc_lane.lef
export PNC_LANE_LIB        ?= $(BUILD)/lane/pnc_lane_slow.lib
export PNC_MACRO_LEF        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export PNC_MACRO_LIB        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export PNC_LANE_GDS          ?= $(LANE)/final/$(DESIGN_NAME).gds
export PNC_LANE_TYPICAL_LIB  ?= $(LANE)/$(DESIGN_NAME)_typical.lib

# Synthesized netlist that the floorplan starts from
export PNC_NETLIST          ?= $(PNC)/synth/$(PNC_DESIGN_NAME).v

# Routing layers: signals on M2 to M7, power up to M9
export PNC_MIN_ROUTING_LAYER = M2
export PNC_MAX_ROUTING_LAYER = M7
# The vertical nets of the east column's shared pin channel filled one gcell edge to its capacity at a
# reserve of 0.15, between the two macro rows, so M2 to M6 keep 12% of their tracks in reserve.
export PNC_ROUTING_ADJUSTMENT = 0.12

# M7 carries only the nets that cross the lanes, under 4% of its tracks, beside its power straps.
# Its pairs of straps took the last track of a gcell in the east column, so M7 keeps a smaller reserve.
export PNC_M7_ROUTING_ADJUSTMENT = 0.05

# Layer resistance and capacitance of the estimates, fitted to the extraction of a routed top
export PNC_LAYER_RC = flow/pnc/layer_rc.tcl

# Via resistance of the extraction, in ohms, from the platform's via values
export PNC_VIA_RESISTANCE = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

# Slew ECO on the routed top: nets with a pin above the guard get a buffer halfway along
# The stage reads the same extraction as the sign-off timer, so the guard keeps 3% of the 320 ps limit.
export PNC_ECO_SLEW_GUARD = 310
export PNC_ECO_BUFFER     = BUFx4_ASAP7_75t_R

# Floorplan, in um: columns and strip around the 2x2 lane grid
export PNC_CORE_MARGIN      = 1.08
export PNC_WEST_COLUMN      = 12
export PNC_SOUTH_STRIP      = 35
export PNC_LANE_CHANNEL     = 10
export PNC_NORTH_GAP        = 1.08
export PNC_LANE_HALO        = 1.08

# Die width over height: about 1.6:1, taken as within 5%
export PNC_ASPECT_RANGE     = 1.52 1.68

# Lanes in a 2x2 grid, each pair of rows facing the channel between them
export PNC_LANE_COLUMNS     = 2
export PNC_LANE_ROWS        = 2

# East column: three reorder macros across, two high, around two pin channels
# The shared channel holds the hold buffers of two macros' inputs under M7 straps 5.4 um apart.
# At 7.56 um it overflowed by one track at the south macros' inner corner.
export PNC_MACRO_PIN_CHANNEL = 8.64
export PNC_MACRO_SHARED_CHANNEL = 8.64
export PNC_MACRO_BACK_GAP   = 1.08
export PNC_EAST_GAP         = 2.16
export PNC_MACRO_HALO       = 1.08

# Three reorder macros across and two high, the rows flush with the lane grid's ends
export PNC_MACRO_COLUMNS    = 3
export PNC_MACRO_ROWS       = 2
export PNC_MACRO_ROW_GAP    = spread
export PNC_MACRO_FIRST_FACES = west

# Upper straps, in um: VSS and VDD pairs 5.4 um apart, each strap 0.4 um from its pair's middle
export PNC_STRAP_PITCH      = 5.4
export PNC_STRAP_PAIR_HALF  = 0.4

# Pins
export PNC_PIN_LAYER_SIDE   = M4
export PNC_PIN_LAYER_SOUTH_NORTH = M5

# Lanes whose scan ports stand on the north edge: none, every lane's cross one lane to the south
export PNC_SCAN_NORTH_LANES =

# Rows and taps
export PNC_TAPCELL_DISTANCE = 25

# Scan chains of the top: 16 to 18 on clk, 19 on reg_clk
export PNC_SCAN_CLK_CHAINS  = 16 17 18
export PNC_SCAN_REG_CHAINS  = 19
export PNC_SCAN_SYNCHRONIZER_PATTERN = *u_*sync*
export PNC_RESET_SYNCHRONIZER_PATTERN = u_*_reset.*_stage*
export PNC_SCAN_OUT_BUFFER  = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export PNC_SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)

# Placement
export PNC_PLACE_DENSITY    = 0.55

# Spare cell pool: control types, clusters placed after the first global placement where the registers are
PNC_SPARE_CELLS             = INVx1 1 BUFx4 1 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 AO22x1 1 SDFHx1 1 ICGx1 1
PNC_SPARE_REACH             = 27
PNC_SPARE_PITCH             = 22

# Corners for the clock tree and later stages, each with the lane's view of that corner
export PNC_LANE_FAST_LIB    ?= $(BUILD)/lane/pnc_lane_fast.lib
export PNC_LANE_ARRIVALS    ?= $(BUILD)/lane/abstract/slow/clock_arrivals.tsv
export PNC_LANE_FAST_ARRIVALS ?= $(BUILD)/lane/abstract/fast/clock_arrivals.tsv

# Clock trunk, in um: up the west column, east along the central channel, split at the die center
export PNC_CLOCK_PORT       = clk
export PNC_TRUNK_X          = 7
export PNC_TRUNK_STEP       = 100
export PNC_TRUNK_BUFFER     = BUFx16f_ASAP7_75t_L

# Pads that balance the lanes, the top's registers, the gated registers and the SRAMs, in ps
# A pad adds 25 to 30 ps at the slow corner, so a group within 20 ps of the latest is left as it is.
export PNC_PAD_BUFFER       = BUFx4_ASAP7_75t_L
export PNC_PAD_TOLERANCE    = 20

# The SRAMs lead the registers, which gives their inputs part of the hold they need. A lead of 40 ps
# set the early end of the skew across both levels (97.9 ps of 100), so hold buffers give the rest.
export PNC_SRAM_LEAD        = 30

# Trees of the top's own registers and of reg_clk, clock wires priced on M5
export PNC_CTS_WIRE_LAYER   = M5
export PNC_CTS_BUFFERS      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export PNC_CTS_ROOT_BUFFER  = BUFx24_ASAP7_75t_L
export PNC_CTS_CLUSTER_SIZE = 30
export PNC_CTS_MAX_SKEW     = 40
export PNC_MIN_CLOCK_LAYER  = M4

# Clock limits of the specification, in ps, across both levels
export PNC_MAX_INSERTION    = 595
export PNC_MAX_SKEW         = 100

# Timing repair, in ps
export PNC_SETUP_SLACK_MARGIN = 10
# The estimates at repair read the register port's hold 7 ps better than its extraction did.
export PNC_HOLD_SLACK_MARGIN  = 15
export PNC_HOLD_MAX_BUFFER_PERCENT = 30

# Reorder SRAM layout, where the kit has one
export PNC_MACRO_GDS        = $(wildcard $(PLATFORM_DIR)/gds/fakeram_256x128.gds)
