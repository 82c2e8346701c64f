# Top build

PNC := $(BUILD)/pnc

include flow/pnc/config.mk

# Top sources: the common wrappers, the top's modules, and the lane for its ports alone
export PNC_VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/lane/pnc_lane.sv
export PNC_SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) DFFHQx4* DFFLQ* DHL* DLL*

.PHONY: pnc-synth pnc-floorplan pnc-place clean-pnc

pnc-synth:     $(PNC)/synth/$(PNC_DESIGN_NAME).v
pnc-floorplan: $(PNC)/floorplan/$(PNC_DESIGN_NAME).odb
pnc-place:     $(PNC)/place/$(PNC_DESIGN_NAME).odb

# Stage inputs, hashed by content: a stage is redone when these change
PNC_FLOW_SCRIPTS := flow/pnc/config.mk flow/pnc/libraries.tcl

PNC_SYNTH_INPUTS     := $(PNC_VERILOG_FILES) $(PNC_SDC) flow/pnc/config.mk tools/pnc_synth.tcl
PNC_FLOORPLAN_INPUTS := $(PNC)/synth/$(PNC_DESIGN_NAME).v $(PNC_SDC) $(PNC_FLOW_SCRIPTS) $(PNC_LANE_LEF) \
                        flow/pnc/floorplan.py flow/pnc/floorplan.tcl flow/pnc/pdn.tcl flow/pnc/scan_swap.tcl
PNC_PLACE_INPUTS     := $(PNC)/floorplan/$(PNC_DESIGN_NAME).odb $(PNC_SDC) $(PNC_FLOW_SCRIPTS) \
                        flow/pnc/place.tcl flow/pnc/scan_stitch.tcl

$(PNC)/synth/inputs.sha256: FORCE
	@python3 scripts/input_hash.py $@ $(PNC_SYNTH_INPUTS) --text "$(SYNTH_VERSION)" --text "$(LIB_FILES)"

$(PNC)/floorplan/inputs.sha256: $(PNC)/synth/$(PNC_DESIGN_NAME).v FORCE
	@python3 scripts/input_hash.py $@ $(PNC_FLOORPLAN_INPUTS) --text "$(PNR_VERSION)" --text "$(LIB_FILES)"

$(PNC)/place/inputs.sha256: $(PNC)/floorplan/$(PNC_DESIGN_NAME).odb FORCE
	@python3 scripts/input_hash.py $@ $(PNC_PLACE_INPUTS) --text "$(PNR_VERSION)" --text "$(LIB_FILES)"

# Synthesis, the lanes as black boxes
$(PNC)/synth/$(PNC_DESIGN_NAME).v: private SYNTH_SCRIPT = tools/pnc_synth.tcl
$(PNC)/synth/$(PNC_DESIGN_NAME).v: $(PNC)/synth/inputs.sha256
	@echo "pnc-synth: synthesizing $(PNC_DESIGN_NAME) from $(words $(PNC_VERILOG_FILES)) files"
	@rm -rf $(@D)/stages
	$(call run_synthesis,$(@D))

# Floorplan: geometry from the lane and macro outlines, then die, macros, pins, taps, scan flops, power grid
$(PNC)/floorplan/$(PNC_DESIGN_NAME).odb: $(PNC)/floorplan/inputs.sha256
	@echo "pnc-floorplan: floorplan of $(PNC_DESIGN_NAME) around $(PNC_LANE_LEF)"
	@mkdir -p $(@D)
	python3 flow/pnc/floorplan.py --lane-lef $(PNC_LANE_LEF) --macro-lef $(PNC_MACRO_LEF) \
	  --output $(@D)/geometry.tcl | tee $(@D)/geometry.log
	$(call run_layout,flow/pnc/floorplan.tcl,$(@D),$(PNC)/synth/$(PNC_DESIGN_NAME).v)

# Global placement around the fixed lanes, scan chains, repair
$(PNC)/place/$(PNC_DESIGN_NAME).odb: $(PNC)/place/inputs.sha256
	@echo "pnc-place: global placement of $(PNC_DESIGN_NAME)"
	$(call run_layout,flow/pnc/place.tcl,$(@D),$(PNC)/floorplan/$(PNC_DESIGN_NAME).odb)

clean-pnc:
	rm -rf $(PNC)
