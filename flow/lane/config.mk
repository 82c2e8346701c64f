# Lane flow settings

# Design
export DESIGN_NAME      = pnc_lane
export PLATFORM         = asap7
FLOW_HOME              ?= /opt/orfs/flow
export PLATFORM_DIR     = $(FLOW_HOME)/platforms/asap7

# Libraries: slow corner, three threshold voltages, RVT first for flops and clock buffers
export ASAP7_USE_VT     = RVT LVT SLVT
export CORNER           = WC
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Routing layers: M1 rails, signals on M2 to M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

include $(PLATFORM_DIR)/config.mk

# Name each library once
# The platform appends the other threshold voltages to lists that a parent make has
# already exported with them, so every sub-make would read those libraries twice.
unique = $(if $(1),$(firstword $(1)) $(call unique,$(filter-out $(firstword $(1)),$(1))))
export WC_NLDM_LIB_FILES := $(call unique,$(WC_NLDM_LIB_FILES))
export BC_NLDM_LIB_FILES := $(call unique,$(BC_NLDM_LIB_FILES))
export TC_NLDM_LIB_FILES := $(call unique,$(TC_NLDM_LIB_FILES))
export LIB_FILES         := $(call unique,$(LIB_FILES))

# Synthesis: only flops with a scan twin (DFFHQNx1 to x3), no plain or
# negative-edge flops without one, no latches
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
export SYNTH_LEAK_PRICE     = 0.04
# Registers as written, at the default effort; the area revision frees both
export SYNTH_REGISTER_POLICY = keep
export SYNTH_EFFORT          = medium
export SLVT_MAX_PERCENT     = 32

# Floorplan: outline from utilization, macro row along the south edge
export CORE_UTILIZATION     = 54
# Core width over height, so that the die of four lanes and the top comes to about 1.6:1
export CORE_ASPECT          = 1.53
export CORE_MARGIN          = 1.08
# Core of the frozen lane, kept while the starting utilization in it stays within half a point of 54%
export CORE_FROZEN_SIZE      = 176.796 115.560
export CORE_UTILIZATION_BAND = 0.5
export MACRO_PIN_CHANNEL    = 10.368
export MACRO_BACK_GAP       = 1.08
export MACRO_HALO           = 1.08
export TAPCELL_DISTANCE     = 25
export PIN_LAYER            = M5

# Spare cell pool: clusters of every type on a checkerboard over the rows, placed at the floorplan
# so that they count in the starting utilization; every register within the reach of a cluster
export SPARE_CELLS          = INVx1 2 BUFx4 1 NAND2x1 2 NOR2x1 2 AND2x2 3 OR2x2 1 AO21x1 1 OA21x2 1 AO22x1 1 \
                              OA211x2 1 XOR2x2 1 XNOR2x2 1 FAx1 1 SDFHx1 1 ICGx1 1
export SPARE_POINTS         = rows
export SPARE_REACH          = 30
export SPARE_PITCH          = 25
export SPARE_SAMPLE_STEP    = 2
export SPARE_SAMPLE_ROWS    = 4

# Scan
export SCAN_CHAINS          = 4
export SCAN_OUT_BUFFER      = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)

# Placement
export PLACE_DENSITY        = 0.62

# Corners for the clock tree and later repairs, the SRAMs' typical view in both
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree: LVT buffers, clock wires priced on M5, SRAMs on buffers of their own
export CLOCK_PORT           = clk
export CTS_WIRE_LAYER       = M5
export CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER      = BUFx24_ASAP7_75t_L
export CTS_SRAM_BUFFER      = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 30
export CTS_MAX_SKEW         = 40

# Timing repair, in ps
export SETUP_SLACK_MARGIN   = 10
export HOLD_SLACK_MARGIN    = 10
export HOLD_MAX_BUFFER_PERCENT = 20
# Share of the paths with positive slack on which the tree stage trades speed for power; 0 leaves it out
export RECOVER_POWER_PERCENT = 0
