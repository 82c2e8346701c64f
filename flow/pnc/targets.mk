# Top build

PNC ?= $(BUILD)/pnc

include flow/pnc/config.mk

# A derivative of the top reads its own settings after the top's, and lays out into its own folder
ifneq ($(PNC_VARIANT_CONFIG),)
include $(PNC_VARIANT_CONFIG)
endif

# Top sources: the common wrappers, the top's modules, and the lane for its ports alone
export PNC_VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/lane/pnc_lane.sv
export PNC_SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) DFFHQx4* DFFLQ* DHL* DLL*

.PHONY: lane-abstract pnc-synth pnc-floorplan pnc-place pnc-image pnc-final-image clean-pnc

# Lane views for the top: abstract and timing views, each corner in a session of its own
lane-abstract: $(LANE)/$(DESIGN_NAME).lef $(foreach corner,slow typical fast,$(LANE)/$(DESIGN_NAME)_$(corner).lib)

# Take the views from the finished lane with its extracted wires, or from its clock tree until the lane is finished
LANE_VIEW_SOURCE     ?= $(firstword $(wildcard $(LANE)/final/$(DESIGN_NAME).odb) $(LANE)/cts/$(DESIGN_NAME).odb)
# The views' wires are looked up where each make reads this file, and exported only to the views' own rules.
# Exported from here, a make that ran before the lane was extracted passed an empty value to every make it
# called, and the views of a build from an empty build/ were timed on estimated wires.
LANE_VIEW_PARASITICS ?= $(wildcard $(basename $(LANE_VIEW_SOURCE)).spef)
LANE_ABSTRACT_INPUTS := $(LANE_VIEW_SOURCE) $(LANE_VIEW_PARASITICS) $(LANE_SDC) flow/lane/config.mk $(LANE_VARIANT_CONFIG) flow/lane/abstract.tcl $(LAYOUT_TIMING_SETUP)

$(LANE)/abstract/%/inputs.sha256: $(LANE_VIEW_SOURCE) FORCE
	@python3 scripts/input_hash.py $@ $(LANE_ABSTRACT_INPUTS) --text "$(PNR_VERSION)" --text "$(ABSTRACT_LIB_FILES)"

# Slow corner, which also gives the abstract
LANE_SLOW_VIEWS := $(LANE)/$(DESIGN_NAME).lef $(LANE)/$(DESIGN_NAME)_slow.lib $(LANE)/abstract/slow/clock_arrivals.tsv
$(LANE_SLOW_VIEWS) &: export ABSTRACT_CORNER = slow
$(LANE_SLOW_VIEWS) &: export LANE_VIEW_PARASITICS := $(LANE_VIEW_PARASITICS)
$(LANE_SLOW_VIEWS) &: export ABSTRACT_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
$(LANE_SLOW_VIEWS) &: $(LANE)/abstract/slow/inputs.sha256
	@echo "lane-abstract: slow views of $(DESIGN_NAME)"
	$(call run_layout,flow/lane/abstract.tcl,$(LANE)/abstract/slow,$(LANE_VIEW_SOURCE))
	cp $(LANE)/abstract/slow/$(DESIGN_NAME).lef $(LANE)/$(DESIGN_NAME).lef
	cp $(LANE)/abstract/slow/$(DESIGN_NAME)_slow.lib $(LANE)/$(DESIGN_NAME)_slow.lib

# Typical corner
$(LANE)/$(DESIGN_NAME)_typical.lib: export ABSTRACT_CORNER = typical
$(LANE)/$(DESIGN_NAME)_typical.lib: export LANE_VIEW_PARASITICS := $(LANE_VIEW_PARASITICS)
$(LANE)/$(DESIGN_NAME)_typical.lib: export ABSTRACT_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
$(LANE)/$(DESIGN_NAME)_typical.lib: $(LANE)/abstract/typical/inputs.sha256
	@echo "lane-abstract: typical view of $(DESIGN_NAME)"
	$(call run_layout,flow/lane/abstract.tcl,$(LANE)/abstract/typical,$(LANE_VIEW_SOURCE))
	cp $(LANE)/abstract/typical/$(DESIGN_NAME)_typical.lib $@

# Fast corner
LANE_FAST_VIEWS := $(LANE)/$(DESIGN_NAME)_fast.lib $(LANE)/abstract/fast/clock_arrivals.tsv
$(LANE_FAST_VIEWS) &: export ABSTRACT_CORNER = fast
$(LANE_FAST_VIEWS) &: export LANE_VIEW_PARASITICS := $(LANE_VIEW_PARASITICS)
$(LANE_FAST_VIEWS) &: export ABSTRACT_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
$(LANE_FAST_VIEWS) &: $(LANE)/abstract/fast/inputs.sha256
	@echo "lane-abstract: fast view of $(DESIGN_NAME)"
	$(call run_layout,flow/lane/abstract.tcl,$(LANE)/abstract/fast,$(LANE_VIEW_SOURCE))
	cp $(LANE)/abstract/fast/$(DESIGN_NAME)_fast.lib $(LANE)/$(DESIGN_NAME)_fast.lib

pnc-synth:     $(PNC)/synth/$(PNC_DESIGN_NAME).v
pnc-floorplan: $(PNC)/floorplan/$(PNC_DESIGN_NAME).odb
pnc-place:     $(PNC)/place/$(PNC_DESIGN_NAME).odb

# Stage inputs, hashed by content: a stage is redone when these change
PNC_FLOW_SCRIPTS := flow/pnc/config.mk $(PNC_VARIANT_CONFIG) flow/pnc/libraries.tcl

PNC_SYNTH_INPUTS     := $(PNC_VERILOG_FILES) $(PNC_SDC) flow/pnc/config.mk tools/pnc_synth.tcl
PNC_FLOORPLAN_INPUTS := $(PNC_NETLIST) $(PNC_SDC) $(PNC_FLOW_SCRIPTS) $(PNC_LANE_LEF) $(PNC_LANE_LIB) \
                        flow/pnc/floorplan.py flow/pnc/floorplan.tcl flow/pnc/pdn.tcl flow/pnc/scan_swap.tcl
PNC_PLACE_INPUTS     := $(PNC)/floorplan/$(PNC_DESIGN_NAME).odb $(PNC_SDC) $(PNC_FLOW_SCRIPTS) $(PNC_LANE_LIB) \
                        flow/pnc/place.tcl flow/pnc/scan_stitch.tcl flow/common/spare_pool.tcl

$(PNC)/synth/inputs.sha256: FORCE
	@python3 scripts/input_hash.py $@ $(PNC_SYNTH_INPUTS) --text "$(SYNTH_VERSION)" --text "$(LIB_FILES)"

$(PNC)/floorplan/inputs.sha256: $(PNC_NETLIST) $(PNC_LANE_LEF) $(PNC_LANE_LIB) FORCE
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
	$(call run_layout,flow/pnc/floorplan.tcl,$(@D),$(PNC_NETLIST))

# Global placement around the fixed lanes, scan chains, repair
$(PNC)/place/$(PNC_DESIGN_NAME).odb: private export SPARE_CELLS = $(PNC_SPARE_CELLS)
$(PNC)/place/$(PNC_DESIGN_NAME).odb: private export SPARE_POINTS = registers
$(PNC)/place/$(PNC_DESIGN_NAME).odb: private export SPARE_REACH = $(PNC_SPARE_REACH)
$(PNC)/place/$(PNC_DESIGN_NAME).odb: private export SPARE_PITCH = $(PNC_SPARE_PITCH)
$(PNC)/place/$(PNC_DESIGN_NAME).odb: $(PNC)/place/inputs.sha256
	@echo "pnc-place: global placement of $(PNC_DESIGN_NAME)"
	$(call run_layout,flow/pnc/place.tcl,$(@D),$(PNC)/floorplan/$(PNC_DESIGN_NAME).odb)

# Clock tree, routing and the final layout
.PHONY: pnc-cts pnc-route pnc-final
pnc-cts:   $(PNC)/cts/$(PNC_DESIGN_NAME).odb $(PNC)/cts/clock_report.txt
pnc-route: $(PNC)/route/$(PNC_DESIGN_NAME).odb $(PNC)/route/clock_report.txt
pnc-final: $(PNC)/final/$(PNC_DESIGN_NAME).gds $(PNC)/final/clock_report.txt $(PNC_LANE_TYPICAL_LIB)

# The lane's layout is hashed but not made here, since its stages are built on their own
PNC_LAYOUT_SCRIPTS := $(PNC_SDC) flow/pnc/config.mk $(PNC_VARIANT_CONFIG) flow/pnc/corners.tcl flow/pnc/reports.tcl \
                      flow/pnc/extract.tcl $(PNC_LAYER_RC) $(PNC_LANE_LEF) $(PNC_LANE_LIB) $(PNC_LANE_FAST_LIB) \
                      $(LAYOUT_TIMING_SETUP)
PNC_CTS_INPUTS     := $(PNC)/place/$(PNC_DESIGN_NAME).odb $(PNC_LAYOUT_SCRIPTS) $(PNC_LANE_ARRIVALS) flow/pnc/cts.tcl flow/pnc/port_delay.tcl
PNC_ROUTE_INPUTS   := $(PNC)/cts/$(PNC_DESIGN_NAME).odb $(PNC_LAYOUT_SCRIPTS) flow/pnc/route.tcl flow/pnc/stage_end.tcl flow/pnc/port_delay.tcl
PNC_ECO_INPUTS     := $(PNC)/route/$(PNC_DESIGN_NAME).odb $(PNC)/route/$(PNC_DESIGN_NAME).spef $(PNC_LAYOUT_SCRIPTS) flow/pnc/eco.tcl flow/pnc/stage_end.tcl
PNC_FINAL_INPUTS   := $(PNC)/eco/$(PNC_DESIGN_NAME).odb $(PNC_LAYOUT_SCRIPTS) flow/pnc/final.tcl flow/pnc/stage_end.tcl
PNC_GDS_INPUTS     := $(PNC)/final/$(PNC_DESIGN_NAME).odb $(PNC_LANE_GDS) flow/common/stream_gds.py
EXTRACT_VERSION    := $(shell openroad -version 2>/dev/null | head -n 1)
PNC_LAYOUT_TEXT    := --text "$(PNR_VERSION)" --text "$(EXTRACT_VERSION)" --text "$(WC_NLDM_LIB_FILES) $(BC_NLDM_LIB_FILES)"

$(PNC)/cts/inputs.sha256: $(PNC)/place/$(PNC_DESIGN_NAME).odb $(PNC_LANE_FAST_LIB) $(PNC_LANE_ARRIVALS) FORCE
	@python3 scripts/input_hash.py $@ $(PNC_CTS_INPUTS) $(PNC_LAYOUT_TEXT)

$(PNC)/route/inputs.sha256: $(PNC)/cts/$(PNC_DESIGN_NAME).odb FORCE
	@python3 scripts/input_hash.py $@ $(PNC_ROUTE_INPUTS) $(PNC_LAYOUT_TEXT)

$(PNC)/eco/inputs.sha256: $(PNC)/route/$(PNC_DESIGN_NAME).odb FORCE
	@python3 scripts/input_hash.py $@ $(PNC_ECO_INPUTS) $(PNC_LAYOUT_TEXT)

$(PNC)/final/inputs.sha256: $(PNC)/eco/$(PNC_DESIGN_NAME).odb FORCE
	@python3 scripts/input_hash.py $@ $(PNC_FINAL_INPUTS) $(PNC_LAYOUT_TEXT)

$(PNC)/final/gds.sha256: $(PNC)/final/$(PNC_DESIGN_NAME).odb FORCE
	@python3 scripts/input_hash.py $@ $(PNC_GDS_INPUTS) --text "$(GDS_FILES)" --text "$(PNC_MACRO_GDS)"

# Trunk from the clock pin to the lanes, trees of the top's registers and reg_clk, SRAMs hung early, then repair
$(PNC)/cts/$(PNC_DESIGN_NAME).odb: $(PNC)/cts/inputs.sha256
	@echo "pnc-cts: clock tree of $(PNC_DESIGN_NAME)"
	$(call run_layout,flow/pnc/cts.tcl,$(@D),$(PNC)/place/$(PNC_DESIGN_NAME).odb)

# Global route, repair on its wires, detailed route, extraction
$(PNC)/route/$(PNC_DESIGN_NAME).odb: $(PNC)/route/inputs.sha256
	@echo "pnc-route: routing $(PNC_DESIGN_NAME)"
	$(call run_layout,flow/pnc/route.tcl,$(@D),$(PNC)/cts/$(PNC_DESIGN_NAME).odb)

# Buffer the nets whose slew the sign-off timer reads near its limit, and route them again
$(PNC)/eco/$(PNC_DESIGN_NAME).odb: export PNC_ECO_PARASITICS = $(PNC)/route/$(PNC_DESIGN_NAME).spef
$(PNC)/eco/$(PNC_DESIGN_NAME).odb: $(PNC)/eco/inputs.sha256
	@echo "pnc-eco: slew ECO of $(PNC_DESIGN_NAME)"
	$(call run_layout,flow/pnc/eco.tcl,$(@D),$(PNC)/route/$(PNC_DESIGN_NAME).odb)

# Fill, final database, DEF and netlist, timed on extracted wires
$(PNC)/final/$(PNC_DESIGN_NAME).odb: $(PNC)/final/inputs.sha256
	@echo "pnc-final: final layout of $(PNC_DESIGN_NAME)"
	$(call run_layout,flow/pnc/final.tcl,$(@D),$(PNC)/eco/$(PNC_DESIGN_NAME).odb)

# GDS with the cells' layouts, the reorder SRAMs' where the kit has them, and the finished lane's
$(PNC)/final/$(PNC_DESIGN_NAME).gds: $(PNC)/final/gds.sha256
	@echo "pnc-final: streaming $(PNC_DESIGN_NAME) with $(PNC_LANE_GDS)"
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(PNC)/final/$(PNC_DESIGN_NAME).def --out $@ \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(PNC_MACRO_LEF) $(PNC_LANE_LEF),--lef $(lef)) \
	  $(foreach gds,$(GDS_FILES) $(PNC_MACRO_GDS) $(PNC_LANE_GDS),--gds $(gds)) \
	  --tech $(KLAYOUT_TECH_FILE) --allow-empty '$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(@D)/stream_gds.log

# Insertion delay and skew over every flip-flop and SRAM of both levels, against the specification's limits
$(PNC)/%/clock_report.txt: $(PNC)/%/$(PNC_DESIGN_NAME).odb $(PNC_LANE_ARRIVALS) $(PNC_LANE_FAST_ARRIVALS) scripts/clock_report.py
	python3 scripts/clock_report.py --max-insertion $(PNC_MAX_INSERTION) --max-skew $(PNC_MAX_SKEW) \
	  --corner slow $(@D)/clock_arrivals_slow.tsv $(PNC_LANE_ARRIVALS) \
	  --corner fast $(@D)/clock_arrivals_fast.tsv $(PNC_LANE_FAST_ARRIVALS) | tee $@

# Hand-off views of the finished top: abstract and timing views, each corner in a session of its own
.PHONY: pnc-abstract
pnc-abstract: $(PNC)/$(PNC_DESIGN_NAME).lef $(foreach corner,slow typical fast,$(PNC)/$(PNC_DESIGN_NAME)_$(corner).lib)

export PNC_VIEW_PARASITICS = $(PNC)/final/$(PNC_DESIGN_NAME).spef
PNC_ABSTRACT_INPUTS := $(PNC)/final/$(PNC_DESIGN_NAME).odb $(PNC_VIEW_PARASITICS) $(PNC_SDC) flow/pnc/config.mk \
                       flow/pnc/abstract.tcl $(PNC_LANE_LEF) $(LAYOUT_TIMING_SETUP)

$(PNC)/abstract/%/inputs.sha256: $(PNC)/final/$(PNC_DESIGN_NAME).odb FORCE
	@python3 scripts/input_hash.py $@ $(PNC_ABSTRACT_INPUTS) --text "$(PNR_VERSION)" --text "$(ABSTRACT_LIB_FILES)"

# Slow corner, which also gives the abstract
PNC_SLOW_VIEWS := $(PNC)/$(PNC_DESIGN_NAME).lef $(PNC)/$(PNC_DESIGN_NAME)_slow.lib
$(PNC_SLOW_VIEWS) &: export ABSTRACT_CORNER = slow
$(PNC_SLOW_VIEWS) &: export ABSTRACT_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PNC_MACRO_LIB) $(PNC_LANE_LIB)
$(PNC_SLOW_VIEWS) &: $(PNC)/abstract/slow/inputs.sha256 $(PNC_LANE_LIB)
	@echo "pnc-abstract: slow views of $(PNC_DESIGN_NAME)"
	$(call run_layout,flow/pnc/abstract.tcl,$(PNC)/abstract/slow,$(PNC)/final/$(PNC_DESIGN_NAME).odb)
	cp $(PNC)/abstract/slow/$(PNC_DESIGN_NAME).lef $(PNC)/$(PNC_DESIGN_NAME).lef
	cp $(PNC)/abstract/slow/$(PNC_DESIGN_NAME)_slow.lib $(PNC)/$(PNC_DESIGN_NAME)_slow.lib

# Typical corner
$(PNC)/$(PNC_DESIGN_NAME)_typical.lib: export ABSTRACT_CORNER = typical
$(PNC)/$(PNC_DESIGN_NAME)_typical.lib: export ABSTRACT_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PNC_MACRO_LIB) $(PNC_LANE_TYPICAL_LIB)
$(PNC)/$(PNC_DESIGN_NAME)_typical.lib: $(PNC)/abstract/typical/inputs.sha256 $(PNC_LANE_TYPICAL_LIB)
	@echo "pnc-abstract: typical view of $(PNC_DESIGN_NAME)"
	$(call run_layout,flow/pnc/abstract.tcl,$(PNC)/abstract/typical,$(PNC)/final/$(PNC_DESIGN_NAME).odb)
	cp $(PNC)/abstract/typical/$(PNC_DESIGN_NAME)_typical.lib $@

# Fast corner
$(PNC)/$(PNC_DESIGN_NAME)_fast.lib: export ABSTRACT_CORNER = fast
$(PNC)/$(PNC_DESIGN_NAME)_fast.lib: export ABSTRACT_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PNC_MACRO_LIB) $(PNC_LANE_FAST_LIB)
$(PNC)/$(PNC_DESIGN_NAME)_fast.lib: $(PNC)/abstract/fast/inputs.sha256 $(PNC_LANE_FAST_LIB)
	@echo "pnc-abstract: fast view of $(PNC_DESIGN_NAME)"
	$(call run_layout,flow/pnc/abstract.tcl,$(PNC)/abstract/fast,$(PNC)/final/$(PNC_DESIGN_NAME).odb)
	cp $(PNC)/abstract/fast/$(PNC_DESIGN_NAME)_fast.lib $@

clean-pnc:
	rm -rf $(PNC)

# Picture of the placed top
pnc-image: $(PNC)/place/$(PNC_DESIGN_NAME).odb
	ADDITIONAL_LEFS="$(ADDITIONAL_LEFS) $(PNC_MACRO_LEF) $(PNC_LANE_LEF)" \
	  IMAGE_DEF=$(PNC)/place/$(PNC_DESIGN_NAME).def IMAGE_FILE=$(PNC)/place/$(PNC_DESIGN_NAME).png IMAGE_POWER=false \
	  IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl

# Picture of the routed top, for the README
pnc-final-image: $(PNC)/final/$(PNC_DESIGN_NAME).odb
	ADDITIONAL_LEFS="$(ADDITIONAL_LEFS) $(PNC_MACRO_LEF) $(PNC_LANE_LEF)" \
	  IMAGE_DEF=$(PNC)/final/$(PNC_DESIGN_NAME).def IMAGE_FILE=$(PNC)/final/$(PNC_DESIGN_NAME).png IMAGE_POWER=false \
	  IMAGE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl

# Layer resistance and capacitance fitted to the final top's extraction, to compare with $(PNC_LAYER_RC)
.PHONY: pnc-layer-rc
pnc-layer-rc: $(PNC)/final/$(PNC_DESIGN_NAME).odb
	python3 scripts/fit_layer_rc.py --def $(PNC)/final/$(PNC_DESIGN_NAME).def --spef $(PNC)/final/$(PNC_DESIGN_NAME).spef \
	  --cut-resistance "$(PNC_VIA_RESISTANCE)" \
	  --source "the extraction of $(PNC)/final" --output $(PNC)/layer_rc.tcl
	diff $(PNC_LAYER_RC) $(PNC)/layer_rc.tcl || true
