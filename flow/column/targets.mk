# Column top build

# The top's own stages and scripts, run into a folder of their own with the column's settings
PNC_COLUMN      := $(BUILD)/pnc_column
PNC_COLUMN_MAKE  = $(MAKE) --no-print-directory PNC=$(PNC_COLUMN) PNC_VARIANT_CONFIG=flow/column/config.mk
PNC_COLUMN_STAGES := floorplan place cts route final abstract image final-image

.PHONY: pnc-column $(foreach stage,$(PNC_COLUMN_STAGES),pnc-column-$(stage))
pnc-column: pnc-column-final

$(foreach stage,$(PNC_COLUMN_STAGES),$(eval pnc-column-$(stage): pnc-synth lane-metal-abstract ; $$(PNC_COLUMN_MAKE) pnc-$(stage)))

# The project's own checks on the column top's final netlist and layout, into folders of their own
# The top's netlist and parasitics are named here, because this make exports the 2x2 top's to the next.
COLUMN_MAKE_CHECKS := $(PNC_COLUMN_MAKE) LANE_TEST_NETLIST=$(LANE_METAL)/final/$(DESIGN_NAME).v \
                      PNC_TEST_NETLIST=$(PNC_COLUMN)/final/$(PNC_DESIGN_NAME).v NETLIST_CHECKS=$(BUILD)/checks_column \
                      FLAT=$(BUILD)/flat_column FLAT_TOP_NETLIST=$(PNC_COLUMN)/final/$(PNC_DESIGN_NAME).v \
                      FLAT_TOP_PARASITICS=$(PNC_COLUMN)/final/$(PNC_DESIGN_NAME).spef \
                      FLAT_LANE_NETLIST=$(LANE_METAL)/final/$(DESIGN_NAME).v \
                      FLAT_LANE_PARASITICS=$(LANE_METAL)/final/$(DESIGN_NAME).spef \
                      TARGETS_LANE_DEF=$(LANE_METAL)/final/$(DESIGN_NAME).def

.PHONY: column-flat-timing column-pnc-scan-check column-pnc-reset-check column-targets-check
column-flat-timing column-pnc-scan-check column-pnc-reset-check column-targets-check:
	$(COLUMN_MAKE_CHECKS) $(patsubst column-%,%,$@)
