# Area revision build

# The production lane RTL, the metal ECO's, synthesized for area and laid out anew by the lane's own stages
LANE_AREA      := $(BUILD)/lane_area
LANE_AREA_MAKE  = $(MAKE) --no-print-directory LANE=$(LANE_AREA) LANE_VARIANT_CONFIG=flow/lane_area/config.mk \
                  LANE_VERILOG_FILES="$(LANE_METAL_VERILOG_FILES)"
LANE_AREA_STAGES := synth floorplan place cts route final check equivalence abstract image worst-paths

.PHONY: lane-area $(foreach stage,$(LANE_AREA_STAGES),lane-area-$(stage))
lane-area: lane-area-final

$(foreach stage,$(LANE_AREA_STAGES),$(eval lane-area-$(stage): $(METAL_RTL)/applied.txt ; $$(LANE_AREA_MAKE) lane-$(stage)))

# The 2x2 top on four area lanes, by the top's own stages with the area revision's settings
PNC_AREA      := $(BUILD)/pnc_area
# The lane's settings come along, so that a lane view that the top's make remakes hashes as the lane's own did
PNC_AREA_MAKE  = $(LANE_AREA_MAKE) PNC=$(PNC_AREA) PNC_VARIANT_CONFIG=flow/pnc_area/config.mk
PNC_AREA_STAGES := synth floorplan place cts route eco final abstract image final-image

.PHONY: pnc-area $(foreach stage,$(PNC_AREA_STAGES),pnc-area-$(stage))
pnc-area: pnc-area-final

pnc-area-synth: ; $(PNC_AREA_MAKE) pnc-synth
$(foreach stage,$(filter-out synth,$(PNC_AREA_STAGES)),$(eval pnc-area-$(stage): pnc-area-synth lane-area-abstract ; $$(PNC_AREA_MAKE) pnc-$(stage)))

# The project's own checks on the area revision's final netlists and layouts, into folders of their own
AREA_MAKE_CHECKS := $(PNC_AREA_MAKE) LANE_TEST_NETLIST=$(LANE_AREA)/final/$(DESIGN_NAME).v \
                    PNC_TEST_NETLIST=$(PNC_AREA)/final/$(PNC_DESIGN_NAME).v NETLIST_CHECKS=$(BUILD)/checks_area \
                    FLAT=$(BUILD)/flat_area FLAT_TOP_NETLIST=$(PNC_AREA)/final/$(PNC_DESIGN_NAME).v \
                    FLAT_TOP_PARASITICS=$(PNC_AREA)/final/$(PNC_DESIGN_NAME).spef \
                    FLAT_LANE_NETLIST=$(LANE_AREA)/final/$(DESIGN_NAME).v \
                    FLAT_LANE_PARASITICS=$(LANE_AREA)/final/$(DESIGN_NAME).spef \
                    TARGETS_LANE_DEF=$(LANE_AREA)/final/$(DESIGN_NAME).def

.PHONY: area-flat-timing area-lane-scan-check area-pnc-scan-check area-lane-reset-check area-pnc-reset-check \
        area-targets-check area-endpoint-slacks area-clock-report
area-flat-timing area-lane-scan-check area-pnc-scan-check area-lane-reset-check area-pnc-reset-check \
area-targets-check area-endpoint-slacks:
	$(AREA_MAKE_CHECKS) $(patsubst area-%,%,$@)

area-clock-report:
	grep -q '^clock report: PASS' $(PNC_AREA)/final/clock_report.txt
