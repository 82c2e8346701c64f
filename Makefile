# Soapstone-PNC build

NUM_CORES ?= 4
export NUM_CORES

SHELL := bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
LANE  ?= $(BUILD)/lane

include flow/lane/config.mk

# Lane sources: packages first, then the wrappers and every lane module
LANE_RTL_ALL       := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))
LANE_VERILOG_FILES ?= $(filter %_pkg.sv,$(LANE_RTL_ALL)) $(filter-out %_pkg.sv,$(LANE_RTL_ALL))
LANE_SDC          ?= constraints/lane_func.sdc

export VERILOG_FILES = $(LANE_VERILOG_FILES)
export SDC_FILE      = $(LANE_SDC)

include tools/flow.mk
include flow/pnc/targets.mk

.PHONY: lane-synth lane-floorplan lane-place lane-equivalence lane-check lane-image clean-lane FORCE
.DELETE_ON_ERROR:

lane-synth:     $(LANE)/synth/$(DESIGN_NAME).v
lane-floorplan: $(LANE)/floorplan/$(DESIGN_NAME).odb
lane-place:     $(LANE)/place/$(DESIGN_NAME).odb
lane-equivalence:   $(LANE)/equivalence/result.txt

# Stage inputs, hashed by content: a stage is redone when these change
LANE_SYNTH_INPUTS     := $(LANE_VERILOG_FILES) $(LANE_SDC) flow/lane/config.mk $(SYNTH_SCRIPT) scripts/report_cells.py
LANE_FLOORPLAN_INPUTS := $(LANE)/synth/$(DESIGN_NAME).v $(LANE_SDC) flow/lane/config.mk flow/lane/libraries.tcl \
                         flow/lane/floorplan.tcl flow/lane/pdn.tcl flow/lane/scan_swap.tcl
LANE_PLACE_INPUTS     := $(LANE)/floorplan/$(DESIGN_NAME).odb $(LANE)/synth/synchronizers.txt $(LANE_SDC) \
                         flow/lane/config.mk flow/lane/libraries.tcl flow/lane/place.tcl flow/lane/scan_stitch.tcl \
                         flow/lane/spares.tcl flow/lane/checks.tcl

$(LANE)/synth/inputs.sha256: FORCE
	@python3 scripts/input_hash.py $@ $(LANE_SYNTH_INPUTS) --text "$(SYNTH_VERSION)" --text "$(LIB_FILES)"

$(LANE)/floorplan/inputs.sha256: $(LANE)/synth/$(DESIGN_NAME).v FORCE
	@python3 scripts/input_hash.py $@ $(LANE_FLOORPLAN_INPUTS) --text "$(PNR_VERSION)" --text "$(LIB_FILES)"

$(LANE)/place/inputs.sha256: $(LANE)/floorplan/$(DESIGN_NAME).odb FORCE
	@python3 scripts/input_hash.py $@ $(LANE_PLACE_INPUTS) --text "$(PNR_VERSION)" --text "$(LIB_FILES)"

# Synthesis
$(LANE)/synth/$(DESIGN_NAME).v: $(LANE)/synth/inputs.sha256
	@echo "lane-synth: synthesizing $(DESIGN_NAME) from $(words $(LANE_VERILOG_FILES)) files"
	@rm -rf $(@D)/stages
	$(call run_synthesis,$(@D))
	python3 scripts/report_cells.py --level lane --slvt-max $(SLVT_MAX_PERCENT) $@ | tee $(@D)/cells.rpt

# Floorplan: outline, macros, pins, taps, power grid, scan flops
$(LANE)/floorplan/$(DESIGN_NAME).odb: $(LANE)/floorplan/inputs.sha256
	@echo "lane-floorplan: floorplan of $(DESIGN_NAME)"
	$(call run_layout,flow/lane/floorplan.tcl,$(@D),$(LANE)/synth/$(DESIGN_NAME).v)

# Global placement, scan chains, spare cells, checks
$(LANE)/place/$(DESIGN_NAME).odb: export SCAN_SYNCHRONIZERS = $(LANE)/synth/synchronizers.txt
$(LANE)/place/$(DESIGN_NAME).odb: $(LANE)/place/inputs.sha256
	@echo "lane-place: global placement of $(DESIGN_NAME)"
	$(call run_layout,flow/lane/place.tcl,$(@D),$(LANE)/floorplan/$(DESIGN_NAME).odb)
	python3 scripts/report_cells.py --level lane --slvt-max $(SLVT_MAX_PERCENT) $(@D)/$(DESIGN_NAME).v > $(@D)/cells.rpt
	@tail -n 1 $(@D)/cells.rpt

# Floorplan and scan targets of the placed lane
lane-check: $(LANE)/place/$(DESIGN_NAME).odb
	python3 scripts/check_floorplan.py --config flow/lane/config.mk \
	  --floorplan $(LANE)/floorplan/$(DESIGN_NAME).def --placed $(LANE)/place/$(DESIGN_NAME).def \
	  --synchronizers $(LANE)/synth/synchronizers.txt $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))

# Picture of the placed lane
lane-image: $(LANE)/place/$(DESIGN_NAME).odb
	IMAGE_DEF=$(LANE)/place/$(DESIGN_NAME).def IMAGE_FILE=$(LANE)/place/$(DESIGN_NAME).png IMAGE_POWER=false \
	  IMAGE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl

clean-lane:
	rm -rf $(LANE)

FORCE:
