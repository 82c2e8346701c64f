# Top flow settings

# Design
export PNC_DESIGN_NAME      = pnc_top
export PNC_SDC              = constraints/pnc_func.sdc
export PNC_LANE_LEF        ?= $(BUILD)/lane/pnc_lane.lef
export PNC_LANE_LIB        ?= $(BUILD)/lane/pnc_lane_slow.lib
export PNC_MACRO_LEF        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export PNC_MACRO_LIB        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Routing layers: signals on M2 to M7, power up to M9
export PNC_MIN_ROUTING_LAYER = M2
export PNC_MAX_ROUTING_LAYER = M7

# Floorplan, in um: columns and strip around the 2x2 lane grid
export PNC_CORE_MARGIN      = 1.08
export PNC_WEST_COLUMN      = 12
export PNC_SOUTH_STRIP      = 35
export PNC_LANE_CHANNEL     = 10
export PNC_NORTH_GAP        = 1.08
export PNC_LANE_HALO        = 1.08

# East column: three reorder macros across, two high, around two pin channels
export PNC_MACRO_PIN_CHANNEL = 7.56
export PNC_MACRO_BACK_GAP   = 1.08
export PNC_EAST_GAP         = 2.16
export PNC_MACRO_HALO       = 1.08

# Pins
export PNC_PIN_LAYER_SIDE   = M4
export PNC_PIN_LAYER_SOUTH  = M5

# Rows and taps
export PNC_TAPCELL_DISTANCE = 25

# Scan chains of the top: 16 to 18 on clk, 19 on reg_clk
export PNC_SCAN_CLK_CHAINS  = 16 17 18
export PNC_SCAN_REG_CHAINS  = 19
export PNC_SCAN_SYNCHRONIZER_PATTERN = *u_*sync*
export PNC_RESET_SYNCHRONIZER_PATTERN = u_*_reset.*_stage*
export PNC_SCAN_OUT_BUFFER  = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)

# Placement
export PNC_PLACE_DENSITY    = 0.55
