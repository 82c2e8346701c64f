# Top build

PNC := $(BUILD)/pnc

include flow/pnc/config.mk

# Top sources: the common wrappers, the top's modules, and the lane for its ports alone
export PNC_VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/lane/pnc_lane.sv
export PNC_SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) DFFHQx4* DFFLQ* DHL* DLL*

.PHONY: lane-abstract pnc-synth pnc-floorplan pnc-place pnc-image clean-pnc

# Lane views for the top: abstract and timing views, each corner in a session of its own
lane-abstract: $(LANE)/$(DESIGN_NAME).lef $(foreach corner,slow typical fast,$(LANE)/$(DESIGN_NAME)_$(corner).lib)

# Take the views from the placed lane until the routed one exists
LANE_VIEW_SOURCE     ?= $(LANE)/place/$(DESIGN_NAME).odb
LANE_ABSTRACT_INPUTS := $(LANE_VIEW_SOURCE) $(LANE_SDC) flow/lane/config.mk flow/lane/abstract.tcl

$(LANE)/abstract/%/inputs.sha256: $(LANE_VIEW_SOURCE) FORCE
	@python3 scripts/input_hash.py $@ $(LANE_ABSTRACT_INPUTS) --text "$(PNR_VERSION)" --text "$(ABSTRACT_LIB_FILES)"

# Slow corner, which also gives the abstract
$(LANE)/$(DESIGN_NAME).lef $(LANE)/$(DESIGN_NAME)_slow.lib &: export ABSTRACT_CORNER = slow
$(LANE)/$(DESIGN_NAME).lef $(LANE)/$(DESIGN_NAME)_slow.lib &: export ABSTRACT_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
$(LANE)/$(DESIGN_NAME).lef $(LANE)/$(DESIGN_NAME)_slow.lib &: $(LANE)/abstract/slow/inputs.sha256
	@echo "lane-abstract: slow views of $(DESIGN_NAME)"
	$(call run_layout,flow/lane/abstract.tcl,$(LANE)/abstract/slow,$(LANE_VIEW_SOURCE))
	cp $(LANE)/abstract/slow/$(DESIGN_NAME).lef $(LANE)/$(DESIGN_NAME).lef
	cp $(LANE)/abstract/slow/$(DESIGN_NAME)_slow.lib $(LANE)/$(DESIGN_NAME)_slow.lib

# Typical corner
$(LANE)/$(DESIGN_NAME)_typical.lib: export ABSTRACT_CORNER = typical
$(LANE)/$(DESIGN_NAME)_typical.lib: export ABSTRACT_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
$(LANE)/$(DESIGN_NAME)_typical.lib: $(LANE)/abstract/typical/inputs.sha256
	@echo "lane-abstract: typical view of $(DESIGN_NAME)"
	$(call run_layout,flow/lane/abstract.tcl,$(LANE)/abstract/typical,$(LANE_VIEW_SOURCE))
	cp $(LANE)/abstract/typical/$(DESIGN_NAME)_typical.lib $@

# Fast corner
$(LANE)/$(DESIGN_NAME)_fast.lib: export ABSTRACT_CORNER = fast
$(LANE)/$(DESIGN_NAME)_fast.lib: export ABSTRACT_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
$(LANE)/$(DESIGN_NAME)_fast.lib: $(LANE)/abstract/fast/inputs.sha256
	@echo "lane-abstract: fast view of $(DESIGN_NAME)"
	$(call run_layout,flow/lane/abstract.tcl,$(LANE)/abstract/fast,$(LANE_VIEW_SOURCE))
	cp $(LANE)/abstract/fast/$(DESIGN_NAME)_fast.lib $@

pnc-synth:     $(PNC)/synth/$(PNC_DESIGN_NAME).v
pnc-floorplan: $(PNC)/floorplan/$(PNC_DESIGN_NAME).odb
pnc-place:     $(PNC)/place/$(PNC_DESIGN_NAME).odb

# Stage inputs, hashed by content: a stage is redone when these change
PNC_FLOW_SCRIPTS := flow/pnc/config.mk flow/pnc/libraries.tcl

PNC_SYNTH_INPUTS     := $(PNC_VERILOG_FILES) $(PNC_SDC) flow/pnc/config.mk tools/pnc_synth.tcl
PNC_FLOORPLAN_INPUTS := $(PNC)/synth/$(PNC_DESIGN_NAME).v $(PNC_SDC) $(PNC_FLOW_SCRIPTS) $(PNC_LANE_LEF) $(PNC_LANE_LIB) \
                        flow/pnc/floorplan.py flow/pnc/floorplan.tcl flow/pnc/pdn.tcl flow/pnc/scan_swap.tcl
PNC_PLACE_INPUTS     := $(PNC)/floorplan/$(PNC_DESIGN_NAME).odb $(PNC_SDC) $(PNC_FLOW_SCRIPTS) $(PNC_LANE_LIB) \
                        flow/pnc/place.tcl flow/pnc/scan_stitch.tcl

$(PNC)/synth/inputs.sha256: FORCE
	@python3 scripts/input_hash.py $@ $(PNC_SYNTH_INPUTS) --text "$(SYNTH_VERSION)" --text "$(LIB_FILES)"

$(PNC)/floorplan/inputs.sha256: $(PNC)/synth/$(PNC_DESIGN_NAME).v $(PNC_LANE_LEF) $(PNC_LANE_LIB) FORCE
	@python3 scripts/input_hash.py $@ $(PNC_FLOORPLAN_INPUTS) --text "$(PNR_VERSION)" --text "$(LIB_FILES)"

$(PNC)/place/inputs.sha256: $(PNC)/floorplan/$(PNC_DESIGN_NAME).odb $(PNC_LANE_LIB) FORCE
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

# Picture of the placed top
pnc-image: $(PNC)/place/$(PNC_DESIGN_NAME).odb
	ADDITIONAL_LEFS="$(ADDITIONAL_LEFS) $(PNC_MACRO_LEF) $(PNC_LANE_LEF)" \
	  IMAGE_DEF=$(PNC)/place/$(PNC_DESIGN_NAME).def IMAGE_FILE=$(PNC)/place/$(PNC_DESIGN_NAME).png IMAGE_POWER=false \
	  IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl
