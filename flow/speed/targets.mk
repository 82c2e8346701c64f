# 1.125 GHz speed grade build

# The production lane RTL, the metal ECO's, laid out anew by the lane's own stages at the faster clock
LANE_1125      := $(BUILD)/lane_1125
LANE_1125_MAKE  = $(MAKE) --no-print-directory LANE=$(LANE_1125) LANE_VARIANT_CONFIG=flow/lane_1125/config.mk \
                  LANE_SDC=constraints/lane_1125_func.sdc LANE_VERILOG_FILES="$(LANE_METAL_VERILOG_FILES)"
LANE_1125_STAGES := synth floorplan place cts route final check equivalence abstract image worst-paths

.PHONY: lane-1125 $(foreach stage,$(LANE_1125_STAGES),lane-1125-$(stage))
lane-1125: lane-1125-final

$(foreach stage,$(LANE_1125_STAGES),$(eval lane-1125-$(stage): $(METAL_RTL)/applied.txt ; $$(LANE_1125_MAKE) lane-$(stage)))

# The 2x2 top on four 1.125 GHz lanes, by the top's own stages with the speed grade's settings
PNC_1125      := $(BUILD)/pnc_1125
# The lane's settings come along, so that a lane view that the top's make remakes hashes as the lane's own did
PNC_1125_MAKE  = $(LANE_1125_MAKE) PNC=$(PNC_1125) PNC_VARIANT_CONFIG=flow/pnc_1125/config.mk
PNC_1125_STAGES := synth floorplan place cts route eco final abstract image final-image

.PHONY: pnc-1125 $(foreach stage,$(PNC_1125_STAGES),pnc-1125-$(stage))
pnc-1125: pnc-1125-final

pnc-1125-synth: ; $(PNC_1125_MAKE) pnc-synth
$(foreach stage,$(filter-out synth,$(PNC_1125_STAGES)),$(eval pnc-1125-$(stage): pnc-1125-synth lane-1125-abstract ; $$(PNC_1125_MAKE) pnc-$(stage)))

# The project's own checks on the speed grade's final netlists and layouts, into folders of their own
SPEED_MAKE_CHECKS := $(PNC_1125_MAKE) LANE_TEST_NETLIST=$(LANE_1125)/final/$(DESIGN_NAME).v \
                     PNC_TEST_NETLIST=$(PNC_1125)/final/$(PNC_DESIGN_NAME).v NETLIST_CHECKS=$(BUILD)/checks_1125 \
                     FLAT=$(BUILD)/flat_1125 FLAT_TOP_NETLIST=$(PNC_1125)/final/$(PNC_DESIGN_NAME).v \
                     FLAT_TOP_PARASITICS=$(PNC_1125)/final/$(PNC_DESIGN_NAME).spef \
                     FLAT_LANE_NETLIST=$(LANE_1125)/final/$(DESIGN_NAME).v \
                     FLAT_LANE_PARASITICS=$(LANE_1125)/final/$(DESIGN_NAME).spef \
                     FLAT_CONSTRAINTS="func constraints/pnc_1125_func.sdc shift constraints/pnc_1125_shift.sdc" \
                     TARGETS_LANE_DEF=$(LANE_1125)/final/$(DESIGN_NAME).def

.PHONY: speed-flat-timing speed-lane-scan-check speed-pnc-scan-check speed-lane-reset-check speed-pnc-reset-check \
        speed-targets-check speed-endpoint-slacks
speed-flat-timing speed-lane-scan-check speed-pnc-scan-check speed-lane-reset-check speed-pnc-reset-check \
speed-targets-check speed-endpoint-slacks:
	$(SPEED_MAKE_CHECKS) $(patsubst speed-%,%,$@)
