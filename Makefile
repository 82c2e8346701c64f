# Soapstone-PNC build

NUM_CORES ?= 4
export NUM_CORES

SHELL := bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
LANE  ?= $(BUILD)/lane

include flow/lane/config.mk

# A derivative of the lane reads its own settings after the lane's, and lays out into its own folder
ifneq ($(LANE_VARIANT_CONFIG),)
include $(LANE_VARIANT_CONFIG)
endif

# Lane sources: packages first, then the wrappers and every lane module
LANE_RTL_ALL       := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))
LANE_VERILOG_FILES ?= $(filter %_pkg.sv,$(LANE_RTL_ALL)) $(filter-out %_pkg.sv,$(LANE_RTL_ALL))
LANE_SDC          ?= constraints/lane_func.sdc

export VERILOG_FILES = $(LANE_VERILOG_FILES)
export SDC_FILE      = $(LANE_SDC)

include tools/flow.mk
include tools/simulation.mk
include flow/pnc/targets.mk
include flow/eco/targets.mk
include flow/metal/targets.mk
include flow/column/targets.mk
include flow/speed/targets.mk
include flow/power/targets.mk

.PHONY: lane-synth lane-floorplan lane-place lane-equivalence lane-check lane-image clean-lane FORCE
.DELETE_ON_ERROR:

lane-synth:     $(LANE)/synth/$(DESIGN_NAME).v
lane-floorplan: $(LANE)/floorplan/$(DESIGN_NAME).odb
lane-place:     $(LANE)/place/$(DESIGN_NAME).odb
lane-equivalence:   $(LANE)/equivalence/result.txt

# Stage inputs, hashed by content: a stage is redone when these change
LANE_SYNTH_INPUTS     := $(LANE_VERILOG_FILES) $(LANE_SDC) flow/lane/config.mk $(LANE_VARIANT_CONFIG) $(SYNTH_SCRIPT) scripts/report_cells.py
LANE_FLOORPLAN_INPUTS := $(LANE)/synth/$(DESIGN_NAME).v $(LANE_SDC) flow/lane/config.mk $(LANE_VARIANT_CONFIG) flow/lane/libraries.tcl \
                         flow/lane/floorplan.tcl flow/lane/pdn.tcl flow/lane/scan_swap.tcl flow/common/spare_pool.tcl
LANE_PLACE_INPUTS     := $(LANE)/floorplan/$(DESIGN_NAME).odb $(LANE)/synth/synchronizers.txt $(LANE_SDC) \
                         flow/lane/config.mk $(LANE_VARIANT_CONFIG) flow/lane/libraries.tcl flow/lane/place.tcl flow/lane/scan_stitch.tcl \
                         flow/lane/checks.tcl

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

# Clock tree, routing and the final layout
.PHONY: lane-cts lane-route lane-final
lane-cts:   $(LANE)/cts/$(DESIGN_NAME).odb
lane-route: $(LANE)/route/$(DESIGN_NAME).odb
lane-final: $(LANE)/final/$(DESIGN_NAME).gds

LANE_CTS_INPUTS   := $(LANE)/place/$(DESIGN_NAME).odb $(LANE_SDC) flow/lane/config.mk $(LANE_VARIANT_CONFIG) flow/lane/corners.tcl flow/lane/reports.tcl flow/lane/cts.tcl $(LAYOUT_TIMING_SETUP)
LANE_ROUTE_INPUTS := $(LANE)/cts/$(DESIGN_NAME).odb $(LANE_SDC) flow/lane/config.mk $(LANE_VARIANT_CONFIG) flow/lane/corners.tcl flow/lane/reports.tcl flow/lane/route.tcl $(LAYOUT_TIMING_SETUP)
LANE_FINAL_INPUTS := $(LANE)/route/$(DESIGN_NAME).odb $(LANE_SDC) flow/lane/config.mk $(LANE_VARIANT_CONFIG) flow/lane/corners.tcl flow/lane/reports.tcl flow/lane/final.tcl \
                     flow/lane/extract.tcl flow/common/stream_gds.py $(LAYOUT_TIMING_SETUP)
LANE_LAYOUT_TEXT  := --text "$(PNR_VERSION)" --text "$(SLOW_LIB_FILES) $(FAST_LIB_FILES)" --text "$(CTS_ARGS)"

$(LANE)/cts/inputs.sha256: $(LANE)/place/$(DESIGN_NAME).odb FORCE
	@python3 scripts/input_hash.py $@ $(LANE_CTS_INPUTS) $(LANE_LAYOUT_TEXT)

$(LANE)/route/inputs.sha256: $(LANE)/cts/$(DESIGN_NAME).odb FORCE
	@python3 scripts/input_hash.py $@ $(LANE_ROUTE_INPUTS) $(LANE_LAYOUT_TEXT)

$(LANE)/final/inputs.sha256: $(LANE)/route/$(DESIGN_NAME).odb FORCE
	@python3 scripts/input_hash.py $@ $(LANE_FINAL_INPUTS) $(LANE_LAYOUT_TEXT) --text "$(GDS_FILES)" --text "$(PNC_VIA_RESISTANCE)"

# Clock tree with the SRAMs on it, then timing repair at both corners
$(LANE)/cts/$(DESIGN_NAME).odb: $(LANE)/cts/inputs.sha256
	@echo "lane-cts: clock tree of $(DESIGN_NAME)"
	$(call run_layout,flow/lane/cts.tcl,$(@D),$(LANE)/place/$(DESIGN_NAME).odb)

# Global route, repair on its wires, detailed route
$(LANE)/route/$(DESIGN_NAME).odb: $(LANE)/route/inputs.sha256
	@echo "lane-route: routing $(DESIGN_NAME)"
	$(call run_layout,flow/lane/route.tcl,$(@D),$(LANE)/cts/$(DESIGN_NAME).odb)

# Fill, final database, DEF, netlist, then the GDS with the cells' layouts
$(LANE)/final/$(DESIGN_NAME).gds: $(LANE)/final/inputs.sha256
	@echo "lane-final: final layout of $(DESIGN_NAME)"
	$(call run_layout,flow/lane/final.tcl,$(@D),$(LANE)/route/$(DESIGN_NAME).odb)
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(@D)/$(DESIGN_NAME).def --out $@ \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	  --tech $(KLAYOUT_TECH_FILE) --allow-empty '$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(@D)/stream_gds.log

# Worst setup paths of a final lane at the slow corner, as the sign-off command's timer reads them
# Give WORST_PATHS_COMPARE the endpoints of an earlier run to read each old endpoint's slack here.
# The ECO and metal ECO lanes have targets of their own (lane-eco-worst-paths, lane-metal-worst-paths).
define worst_paths
	@mkdir -p $(1)/worst_paths
	WORST_PATHS_DEF=$(1)/final/$(DESIGN_NAME).def WORST_PATHS_SPEF=$(1)/final/$(DESIGN_NAME).spef \
	  WORST_PATHS_OUT=$(1)/worst_paths WORST_PATHS_COMPARE=$(WORST_PATHS_COMPARE) \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/worst_paths.tcl 2>&1 \
	  | tee $(1)/worst_paths/worst_paths.log | grep --line-buffered -e '^worst paths:' -e 'Error'
endef

.PHONY: lane-worst-paths
lane-worst-paths: $(LANE)/final/$(DESIGN_NAME).gds
	$(call worst_paths,$(LANE))

# Picture of the placed lane
lane-image: $(LANE)/place/$(DESIGN_NAME).odb
	IMAGE_DEF=$(LANE)/place/$(DESIGN_NAME).def IMAGE_FILE=$(LANE)/place/$(DESIGN_NAME).png IMAGE_POWER=false \
	  IMAGE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_image.tcl

# Netlist checks: a scan shift through every chain, and a four-state run from X through both resets
# Each reads the newest netlist of its level unless it is given one.
newest = $(if $(wildcard $(1)),$(firstword $(shell ls -t $(wildcard $(1)))))
LANE_TEST_NETLIST ?= $(call newest,$(foreach stage,place cts route final,$(LANE)/$(stage)/$(DESIGN_NAME).v))
PNC_TEST_NETLIST  ?= $(call newest,$(foreach stage,place cts route final,$(PNC)/$(stage)/$(PNC_DESIGN_NAME).v))
NETLIST_CHECKS    ?= $(BUILD)/checks

.PHONY: lane-scan-check pnc-scan-check lane-reset-check pnc-reset-check

lane-scan-check:
	python3 scripts/scan_shift.py --level lane --netlist "$(LANE_TEST_NETLIST)" --build $(NETLIST_CHECKS)/lane_scan

pnc-scan-check:
	python3 scripts/scan_shift.py --level pnc --netlist "$(PNC_TEST_NETLIST)" --lane-netlist "$(LANE_TEST_NETLIST)" \
	  --build $(NETLIST_CHECKS)/pnc_scan

lane-reset-check:
	python3 scripts/reset_check.py --level lane --netlist "$(LANE_TEST_NETLIST)" --build $(NETLIST_CHECKS)/lane_reset \
	  --simulator "$(FOUR_STATE_SIMULATE)"

pnc-reset-check:
	python3 scripts/reset_check.py --level pnc --netlist "$(PNC_TEST_NETLIST)" --lane-netlist "$(LANE_TEST_NETLIST)" \
	  --build $(NETLIST_CHECKS)/pnc_reset --simulator "$(FOUR_STATE_SIMULATE)"

# Flat timing of the top with four copies of the lane: setup at the slow corner, hold at the fast one
# Before the top is extracted, name its stage (FLAT_TOP_STAGE=cts), and its wires are estimated from the placement.
FLAT                 ?= $(BUILD)/flat
FLAT_TOP_STAGE       ?= final
FLAT_TOP_NETLIST     ?= $(PNC)/$(FLAT_TOP_STAGE)/$(PNC_DESIGN_NAME).v
FLAT_LANE_NETLIST    ?= $(LANE)/final/$(DESIGN_NAME).v
FLAT_LANE_PARASITICS ?= $(LANE)/final/$(DESIGN_NAME).spef
FLAT_TOP_PARASITICS  ?= $(if $(filter final,$(FLAT_TOP_STAGE)),$(PNC)/final/$(PNC_DESIGN_NAME).spef,$(FLAT)/$(PNC_DESIGN_NAME)_$(FLAT_TOP_STAGE).spef)
export FLAT_CONSTRAINTS ?= func $(PNC_SDC) shift constraints/pnc_shift.sdc
export FLAT_LANE_COUNT  := 4
export FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_PARASITICS FLAT_LANE_PARASITICS
FLAT_MACRO_LIBS      := $(ADDITIONAL_LIBS) $(PNC_MACRO_LIB)

# Both corners run, and the target fails unless both pass
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/flat_timing_slow.log $(FLAT)/flat_timing_fast.log
	$(if $(filter final,$(FLAT_TOP_STAGE)),,$(call run_layout,flow/signoff/estimate_parasitics.tcl,$(FLAT),$(PNC)/$(FLAT_TOP_STAGE)/$(PNC_DESIGN_NAME).odb))
	@echo "flat-timing: $(FLAT_TOP_NETLIST) and four copies of $(FLAT_LANE_NETLIST)"
	@echo "flat-timing: setup at the slow corner, log in $(FLAT)/flat_timing_slow.log"
	-@RESULTS_DIR=$(FLAT) FLAT_CORNER=slow FLAT_LIB_FILES="$(WC_NLDM_LIB_FILES) $(FLAT_MACRO_LIBS)" \
	  $(FLAT_TIMING) flow/signoff/flat_timing.tcl 2>&1 | tee $(FLAT)/flat_timing_slow.log | grep --line-buffered '^flat: '
	@echo "flat-timing: hold at the fast corner, log in $(FLAT)/flat_timing_fast.log"
	-@RESULTS_DIR=$(FLAT) FLAT_CORNER=fast FLAT_LIB_FILES="$(BC_NLDM_LIB_FILES) $(FLAT_MACRO_LIBS)" \
	  $(FLAT_TIMING) flow/signoff/flat_timing.tcl 2>&1 | tee $(FLAT)/flat_timing_fast.log | grep --line-buffered '^flat: '
	@grep -q '^flat: PASS' $(FLAT)/flat_timing_slow.log && grep -q '^flat: PASS' $(FLAT)/flat_timing_fast.log

# Setup endpoints below a slack bound at the slow corner, of the flat design or the lane alone, sorted by class
ENDPOINT_LEVEL       ?= flat
ENDPOINT_CONSTRAINTS ?= $(if $(filter lane,$(ENDPOINT_LEVEL)),$(LANE_SDC),$(PNC_SDC))
ENDPOINT_SLACK_BOUND ?= 20
ENDPOINT_CHANGED     ?= $(wildcard $(BUILD)/lane_eco/cones/changed_registers.txt $(BUILD)/lane_metal/changed/changed_registers.txt)

.PHONY: endpoint-slacks
endpoint-slacks:
	@mkdir -p $(FLAT)
	RESULTS_DIR=$(FLAT) FLAT_LIB_FILES="$(WC_NLDM_LIB_FILES) $(FLAT_MACRO_LIBS)" ENDPOINT_LEVEL=$(ENDPOINT_LEVEL) \
	  ENDPOINT_CONSTRAINTS=$(ENDPOINT_CONSTRAINTS) ENDPOINT_SLACK_BOUND=$(ENDPOINT_SLACK_BOUND) \
	  ENDPOINT_OUTPUT=$(FLAT)/endpoints_$(ENDPOINT_LEVEL).tsv \
	  $(FLAT_TIMING) flow/signoff/endpoint_slacks.tcl 2>&1 | tee $(FLAT)/endpoint_slacks_$(ENDPOINT_LEVEL).log | grep --line-buffered '^endpoints: '
	python3 scripts/endpoint_classes.py $(FLAT)/endpoints_$(ENDPOINT_LEVEL).tsv $(foreach file,$(ENDPOINT_CHANGED),--changed $(file)) \
	  | tee $(FLAT)/endpoint_classes_$(ENDPOINT_LEVEL).txt

# Targets of both final layouts that the sign-off command does not measure
TARGETS_TOP_DEF  ?= $(PNC)/final/$(PNC_DESIGN_NAME).def
TARGETS_LANE_DEF ?= $(LANE)/final/$(DESIGN_NAME).def

.PHONY: targets-check
targets-check:
	python3 scripts/check_targets.py --top $(TARGETS_TOP_DEF) --lane $(TARGETS_LANE_DEF) \
	  --lane-floorplan $(LANE)/floorplan/$(DESIGN_NAME).def --lane-config flow/lane/config.mk --top-config flow/pnc/config.mk --aspect-range $(PNC_ASPECT_RANGE) --north-scan-lanes $(PNC_SCAN_NORTH_LANES) \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(PNC_MACRO_LEF) $(PNC_LANE_LEF),--lef $(lef))

# Sign-off: every level from a clean checkout to GDS, the sign-off command at each level, then the project's own checks
# Each step is a make of its own, run one at a time, so that the lane's views come from the finished lane.
# A step that fails or cannot run, a missing script or target among them, fails the summary.
SIGNOFF_LOGS    ?= $(BUILD)/signoff/make
SIGNOFF_SUMMARY := $(SIGNOFF_LOGS)/summary.txt
SIGNOFF_DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
SIGNOFF_FINAL   := LANE_TEST_NETLIST=$(LANE)/final/$(DESIGN_NAME).v PNC_TEST_NETLIST=$(PNC)/final/$(PNC_DESIGN_NAME).v

# Run step $(1), the command $(2), into a log, and add its result to the summary; a dry run only lists it
define signoff_step
	$(if $(SIGNOFF_DRY_RUN),@echo "signoff: $(1): $(2)",@echo "signoff: $(1)"; \
	  if $(2) 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $(1) $(SIGNOFF_LOGS)/$(1).log" >> $(SIGNOFF_SUMMARY))
endef

# Run the sign-off command on level $(1), and add its verdict to the summary: only a last line that begins SIGNOFF PASS passes
define signoff_level
	$(call signoff_step,signoff-$(1),signoff run signoff/$(1).toml --out $(BUILD)/signoff/$(1))
	$(if $(SIGNOFF_DRY_RUN),,@verdict=$$(tail -n 1 $(SIGNOFF_LOGS)/signoff-$(1).log); \
	  if [ "$${verdict#SIGNOFF PASS }" = "$$verdict" ]; then sed -i "s|^PASS signoff-$(1) |FAIL signoff-$(1) |" $(SIGNOFF_SUMMARY); fi; \
	  sed -i "s|^\([A-Z]*\) signoff-$(1) .*|& ($$verdict)|" $(SIGNOFF_SUMMARY))
endef

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_SUMMARY)
	$(call signoff_step,lane-final,$(MAKE) --no-print-directory lane-final)
	$(call signoff_step,lane-abstract,$(MAKE) --no-print-directory lane-abstract LANE_VIEW_SOURCE=$(LANE)/final/$(DESIGN_NAME).odb)
	$(call signoff_step,pnc-final,$(MAKE) --no-print-directory pnc-final)
	$(call signoff_step,pnc-abstract,$(MAKE) --no-print-directory pnc-abstract)
	$(call signoff_level,lane)
	$(call signoff_level,pnc)
	$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing)
	$(call signoff_step,clock-report,$(MAKE) --no-print-directory $(PNC)/final/clock_report.txt)
	$(call signoff_step,lane-scan-check,$(MAKE) --no-print-directory lane-scan-check $(SIGNOFF_FINAL))
	$(call signoff_step,pnc-scan-check,$(MAKE) --no-print-directory pnc-scan-check $(SIGNOFF_FINAL))
	$(call signoff_step,lane-reset-check,$(MAKE) --no-print-directory lane-reset-check $(SIGNOFF_FINAL))
	$(call signoff_step,pnc-reset-check,$(MAKE) --no-print-directory pnc-reset-check $(SIGNOFF_FINAL))
	$(call signoff_step,sram-read-check,$(MAKE) --no-print-directory sram-read-check)
	$(call signoff_step,lane-check,$(MAKE) --no-print-directory lane-check)
	$(call signoff_step,targets-check,$(MAKE) --no-print-directory targets-check)
	$(call signoff_step,lane-eco,$(MAKE) --no-print-directory lane-eco lane-eco-abstract)
	$(call signoff_step,lane-eco-equivalence,$(MAKE) --no-print-directory lane-eco-equivalence)
	$(call signoff_step,pnc-eco,$(MAKE) --no-print-directory pnc-eco pnc-eco-abstract)
	$(call signoff_level,lane_eco)
	$(call signoff_level,pnc_eco)
	$(call signoff_step,eco-flat-timing,$(MAKE) --no-print-directory eco-flat-timing)
	$(call signoff_step,eco-clock-report,grep -q '^clock report: PASS' $(BUILD)/pnc_eco/clock_report.txt)
	$(call signoff_step,eco-lane-scan-check,$(MAKE) --no-print-directory eco-lane-scan-check)
	$(call signoff_step,eco-pnc-scan-check,$(MAKE) --no-print-directory eco-pnc-scan-check)
	$(call signoff_step,eco-lane-reset-check,$(MAKE) --no-print-directory eco-lane-reset-check)
	$(call signoff_step,eco-pnc-reset-check,$(MAKE) --no-print-directory eco-pnc-reset-check)
	$(call signoff_step,eco-targets-check,$(MAKE) --no-print-directory eco-targets-check)
	$(call signoff_step,lane-metal,$(MAKE) --no-print-directory lane-metal lane-metal-abstract)
	$(call signoff_step,lane-metal-equivalence,$(MAKE) --no-print-directory lane-metal-equivalence)
	$(call signoff_step,pnc-metal,$(MAKE) --no-print-directory pnc-metal pnc-metal-abstract)
	$(call signoff_step,metal-top-unchanged,cmp $(BUILD)/pnc_eco/$(PNC_DESIGN_NAME).def $(BUILD)/pnc_metal/$(PNC_DESIGN_NAME).def)
	$(call signoff_level,lane_metal)
	$(call signoff_level,pnc_metal)
	$(call signoff_step,metal-flat-timing,$(MAKE) --no-print-directory metal-flat-timing)
	$(call signoff_step,metal-clock-report,grep -q '^clock report: PASS' $(BUILD)/pnc_metal/clock_report.txt)
	$(call signoff_step,metal-lane-scan-check,$(MAKE) --no-print-directory metal-lane-scan-check)
	$(call signoff_step,metal-pnc-scan-check,$(MAKE) --no-print-directory metal-pnc-scan-check)
	$(call signoff_step,metal-lane-reset-check,$(MAKE) --no-print-directory metal-lane-reset-check)
	$(call signoff_step,metal-pnc-reset-check,$(MAKE) --no-print-directory metal-pnc-reset-check)
	$(call signoff_step,metal-targets-check,$(MAKE) --no-print-directory metal-targets-check)
	$(call signoff_step,pnc-column,$(MAKE) --no-print-directory pnc-column pnc-column-abstract)
	$(call signoff_level,pnc_column)
	$(call signoff_step,column-flat-timing,$(MAKE) --no-print-directory column-flat-timing)
	$(call signoff_step,column-clock-report,grep -q '^clock report: PASS' $(BUILD)/pnc_column/final/clock_report.txt)
	$(call signoff_step,column-pnc-scan-check,$(MAKE) --no-print-directory column-pnc-scan-check)
	$(call signoff_step,column-pnc-reset-check,$(MAKE) --no-print-directory column-pnc-reset-check)
	$(call signoff_step,column-targets-check,$(MAKE) --no-print-directory column-targets-check)
	$(call signoff_step,lane-1125,$(MAKE) --no-print-directory lane-1125 lane-1125-abstract)
	$(call signoff_step,lane-1125-equivalence,$(MAKE) --no-print-directory lane-1125-equivalence)
	$(call signoff_step,lane-1125-check,$(MAKE) --no-print-directory lane-1125-check)
	$(call signoff_step,pnc-1125,$(MAKE) --no-print-directory pnc-1125 pnc-1125-abstract)
	$(call signoff_level,lane_1125)
	$(call signoff_level,pnc_1125)
	$(call signoff_step,speed-flat-timing,$(MAKE) --no-print-directory speed-flat-timing)
	$(call signoff_step,speed-clock-report,grep -q '^clock report: PASS' $(BUILD)/pnc_1125/final/clock_report.txt)
	$(call signoff_step,speed-lane-scan-check,$(MAKE) --no-print-directory speed-lane-scan-check)
	$(call signoff_step,speed-pnc-scan-check,$(MAKE) --no-print-directory speed-pnc-scan-check)
	$(call signoff_step,speed-lane-reset-check,$(MAKE) --no-print-directory speed-lane-reset-check)
	$(call signoff_step,speed-pnc-reset-check,$(MAKE) --no-print-directory speed-pnc-reset-check)
	$(call signoff_step,speed-targets-check,$(MAKE) --no-print-directory speed-targets-check)
	$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff)
	@echo "signoff: summary in $(SIGNOFF_SUMMARY)"
	@cat $(SIGNOFF_SUMMARY)
	@! grep -qv '^PASS ' $(SIGNOFF_SUMMARY)

clean-lane:
	rm -rf $(LANE)

FORCE:
