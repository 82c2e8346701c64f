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
include flow/area/targets.mk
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

# Flat timing of the top with four copies of the lane: setup and hold at the slow corner, hold at the fast one
# Before the top is extracted, name its stage (FLAT_TOP_STAGE=cts), and its wires are estimated from the placement.
FLAT                 ?= $(BUILD)/flat
FLAT_TOP_STAGE       ?= final
FLAT_TOP_NETLIST     ?= $(PNC)/$(FLAT_TOP_STAGE)/$(PNC_DESIGN_NAME).v
FLAT_LANE_NETLIST    ?= $(LANE)/final/$(DESIGN_NAME).v
FLAT_LANE_PARASITICS ?= $(LANE)/final/$(DESIGN_NAME).spef
FLAT_TOP_PARASITICS  ?= $(if $(filter final,$(FLAT_TOP_STAGE)),$(PNC)/final/$(PNC_DESIGN_NAME).spef,$(FLAT)/$(PNC_DESIGN_NAME)_$(FLAT_TOP_STAGE).spef)
export FLAT_CONSTRAINTS ?= func $(PNC_SDC) shift constraints/pnc_shift.sdc
export FLAT_LANE_COUNT  := 4
# Ports whose worst flat path is reported in full, with the hold and delay buffers on it, PORT:MODE in one mode
export FLAT_PORT_PATHS  ?= in_valid out_ready scan_en:shift
export FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_PARASITICS FLAT_LANE_PARASITICS
FLAT_MACRO_LIBS      := $(ADDITIONAL_LIBS) $(PNC_MACRO_LIB)

# Both corners run, and the target fails unless both pass
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/flat_timing_slow.log $(FLAT)/flat_timing_fast.log
	$(if $(filter final,$(FLAT_TOP_STAGE)),,$(call run_layout,flow/signoff/estimate_parasitics.tcl,$(FLAT),$(PNC)/$(FLAT_TOP_STAGE)/$(PNC_DESIGN_NAME).odb))
	@echo "flat-timing: $(FLAT_TOP_NETLIST) and four copies of $(FLAT_LANE_NETLIST)"
	@echo "flat-timing: setup and hold at the slow corner, log in $(FLAT)/flat_timing_slow.log"
	-@RESULTS_DIR=$(FLAT) FLAT_CORNER=slow FLAT_CHECKS="setup hold" FLAT_LIB_FILES="$(WC_NLDM_LIB_FILES) $(FLAT_MACRO_LIBS)" \
	  $(FLAT_TIMING) flow/signoff/flat_timing.tcl 2>&1 | tee $(FLAT)/flat_timing_slow.log | grep --line-buffered '^flat: '
	@echo "flat-timing: hold at the fast corner, log in $(FLAT)/flat_timing_fast.log"
	-@RESULTS_DIR=$(FLAT) FLAT_CORNER=fast FLAT_CHECKS=hold FLAT_LIB_FILES="$(BC_NLDM_LIB_FILES) $(FLAT_MACRO_LIBS)" \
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
# Steps that don't need each other run side by side, each a make of its own that runs one job at a time on
# NUM_CORES threads, as in a serial run, so that every figure and layout repeats.
# Three steps run at once by default, because a top's sign-off run holds about 10 GB of the machine's 47 GB
# and three of them still fit.
SIGNOFF_JOBS    ?= 3
SIGNOFF_LOGS    ?= $(BUILD)/signoff/make
SIGNOFF_SUMMARY := $(SIGNOFF_LOGS)/summary.txt
SIGNOFF_DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
SIGNOFF_FINAL   := LANE_TEST_NETLIST=$(LANE)/final/$(DESIGN_NAME).v PNC_TEST_NETLIST=$(PNC)/final/$(PNC_DESIGN_NAME).v

# Declare step $(1) of list $(5), the command $(2), to run once the steps $(3) have passed and the steps $(4) have ended
define signoff_job
$(5) += $(1)
SIGNOFF_COMMAND.$(1) := $(2)
SIGNOFF_NEEDS.$(1)   := $(3)
SIGNOFF_AFTER.$(1)   := $(4)
$(SIGNOFF_LOGS)/$(1).result: $(3:%=$(SIGNOFF_LOGS)/%.result) | $(4:%=$(SIGNOFF_LOGS)/%.result)
endef

# A step of make signoff: name, command, the steps it needs, the steps it follows
signoff_step = $(eval $(call signoff_job,$(1),$(2),$(3),$(4),SIGNOFF_STEPS))

# The sign-off command on level $(1), on NUM_CORES cores: only a last line that begins SIGNOFF PASS passes, and the summary quotes it
signoff_level = $(call signoff_step,signoff-$(1),signoff run signoff/$(1).toml -j $(NUM_CORES) --out $(BUILD)/signoff/$(1),$(2),$(3))$(eval SIGNOFF_VERDICT.signoff-$(1) := yes)

# The release run of level $(1), after the release run of its lane $(2)
signoff_release = $(eval $(call signoff_job,release-$(1),signoff run signoff/$(1).toml -j $(NUM_CORES) --release --out $(BUILD)/signoff/release_$(1),,$(2:%=release-%),SIGNOFF_RELEASE_STEPS))$(eval SIGNOFF_VERDICT.release-$(1) := yes)

# Run one step into its log and write its summary line
# A step whose needed step did not pass fails without running, so that none is skipped silently.
$(SIGNOFF_LOGS)/%.result:
	@failed=; for result in $^; do grep -q '^PASS ' $$result || failed="$$failed $$(basename $$result .result)"; done; \
	if [ -n "$$failed" ]; then \
	  echo "not run: needs$$failed" > $(@D)/$*.log; \
	  echo "FAIL $* $(@D)/$*.log (not run: needs$$failed)" > $@; \
	else \
	  echo "signoff: $* started"; start=$$(date +%s); \
	  if MAKEFLAGS="$$SIGNOFF_MAKEFLAGS" $(or $(SIGNOFF_COMMAND.$*),false) > $(@D)/$*.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  line="$$result $* $(@D)/$*.log"; \
	  $(if $(SIGNOFF_VERDICT.$*),verdict=$$(tail -n 1 $(@D)/$*.log); \
	  [ "$${verdict#SIGNOFF PASS }" != "$$verdict" ] || line="FAIL $* $(@D)/$*.log"; line="$$line ($$verdict)";) \
	  echo "$$line" > $@.partial && mv $@.partial $@; \
	  echo "signoff: $* ended after $$(( ($$(date +%s) - start) / 60 )) min"; \
	fi; \
	echo "signoff: $$(cat $@)"

# List steps $(1) with their order, for a dry run
signoff_list = $(foreach step,$(1),$(info signoff: $(step): $(SIGNOFF_COMMAND.$(step))$(if $(SIGNOFF_NEEDS.$(step)), [needs $(SIGNOFF_NEEDS.$(step))])$(if $(SIGNOFF_AFTER.$(step)), [after $(SIGNOFF_AFTER.$(step))])))@echo "signoff: $(words $(1)) steps, $(SIGNOFF_JOBS) at a time"

# Run steps $(1) side by side, at most SIGNOFF_JOBS at a time, then write their lines into summary $(2) in the listed order
# A step that make could not start has no line of its own, and fails the summary all the same.
define signoff_run
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(2) $(foreach step,$(1),$(SIGNOFF_LOGS)/$(step).result $(SIGNOFF_LOGS)/$(step).log)
	@echo "signoff: $(words $(1)) steps, $(SIGNOFF_JOBS) at a time, logs in $(SIGNOFF_LOGS)"
	-+@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(1:%=$(SIGNOFF_LOGS)/%.result)
	@{ $(foreach step,$(1),cat $(SIGNOFF_LOGS)/$(step).result 2>/dev/null || echo "FAIL $(step) $(SIGNOFF_LOGS)/$(step).log (no result)";) } > $(2)
	@echo "signoff: summary in $(2)"
	@cat $(2)
	@! grep -qv '^PASS ' $(2)
endef

# Frozen design
$(call signoff_step,lane-final,$(MAKE) --no-print-directory lane-final)
$(call signoff_step,lane-abstract,$(MAKE) --no-print-directory lane-abstract LANE_VIEW_SOURCE=$(LANE)/final/$(DESIGN_NAME).odb,lane-final)
$(call signoff_step,pnc-final,$(MAKE) --no-print-directory pnc-final,lane-final lane-abstract)
$(call signoff_step,pnc-abstract,$(MAKE) --no-print-directory pnc-abstract,pnc-final)
$(call signoff_level,lane,lane-final)
$(call signoff_level,pnc,pnc-final,signoff-lane)
$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing,lane-final pnc-final)
$(call signoff_step,clock-report,$(MAKE) --no-print-directory $(PNC)/final/clock_report.txt,pnc-final)
$(call signoff_step,lane-scan-check,$(MAKE) --no-print-directory lane-scan-check $(SIGNOFF_FINAL),lane-final)
$(call signoff_step,pnc-scan-check,$(MAKE) --no-print-directory pnc-scan-check $(SIGNOFF_FINAL),lane-final pnc-final)
$(call signoff_step,lane-reset-check,$(MAKE) --no-print-directory lane-reset-check $(SIGNOFF_FINAL),lane-final)
$(call signoff_step,pnc-reset-check,$(MAKE) --no-print-directory pnc-reset-check $(SIGNOFF_FINAL),lane-final pnc-final)
$(call signoff_step,sram-read-check,$(MAKE) --no-print-directory sram-read-check)
$(call signoff_step,lane-check,$(MAKE) --no-print-directory lane-check,lane-final)
$(call signoff_step,targets-check,$(MAKE) --no-print-directory targets-check,lane-final pnc-final)

# ECO, on the patched RTL, which is copied once before any step reads it
$(call signoff_step,eco-rtl,$(MAKE) --no-print-directory eco-rtl)
$(call signoff_step,lane-eco,$(MAKE) --no-print-directory lane-eco lane-eco-abstract,eco-rtl lane-final lane-abstract)
$(call signoff_step,lane-eco-equivalence,$(MAKE) --no-print-directory lane-eco-equivalence,lane-eco)
$(call signoff_step,pnc-eco,$(MAKE) --no-print-directory pnc-eco pnc-eco-abstract,lane-eco pnc-final)
$(call signoff_level,lane_eco,lane-eco)
$(call signoff_level,pnc_eco,pnc-eco,signoff-lane_eco)
$(call signoff_step,eco-flat-timing,$(MAKE) --no-print-directory eco-flat-timing,lane-eco pnc-final)
$(call signoff_step,eco-clock-report,grep -q '^clock report: PASS' $(BUILD)/pnc_eco/clock_report.txt,pnc-eco)
$(call signoff_step,eco-lane-scan-check,$(MAKE) --no-print-directory eco-lane-scan-check,lane-eco)
$(call signoff_step,eco-pnc-scan-check,$(MAKE) --no-print-directory eco-pnc-scan-check,lane-eco pnc-final)
$(call signoff_step,eco-lane-reset-check,$(MAKE) --no-print-directory eco-lane-reset-check,lane-eco)
$(call signoff_step,eco-pnc-reset-check,$(MAKE) --no-print-directory eco-pnc-reset-check,lane-eco pnc-final)
$(call signoff_step,eco-targets-check,$(MAKE) --no-print-directory eco-targets-check,lane-eco pnc-final)

# Metal ECO, on the twice-patched RTL, which the speed grade and the area revision read too
$(call signoff_step,metal-rtl,$(MAKE) --no-print-directory metal-rtl)
$(call signoff_step,lane-metal,$(MAKE) --no-print-directory lane-metal lane-metal-abstract,lane-eco metal-rtl)
$(call signoff_step,lane-metal-equivalence,$(MAKE) --no-print-directory lane-metal-equivalence,lane-metal)
$(call signoff_step,pnc-metal,$(MAKE) --no-print-directory pnc-metal pnc-metal-abstract,pnc-eco lane-metal)
$(call signoff_step,metal-top-unchanged,cmp $(BUILD)/pnc_eco/$(PNC_DESIGN_NAME).def $(BUILD)/pnc_metal/$(PNC_DESIGN_NAME).def,pnc-eco pnc-metal)
$(call signoff_level,lane_metal,lane-metal)
$(call signoff_level,pnc_metal,pnc-metal,signoff-lane_metal)
$(call signoff_step,metal-flat-timing,$(MAKE) --no-print-directory metal-flat-timing,lane-metal pnc-final)
$(call signoff_step,metal-clock-report,grep -q '^clock report: PASS' $(BUILD)/pnc_metal/clock_report.txt,pnc-metal)
$(call signoff_step,metal-lane-scan-check,$(MAKE) --no-print-directory metal-lane-scan-check,lane-metal)
$(call signoff_step,metal-pnc-scan-check,$(MAKE) --no-print-directory metal-pnc-scan-check,lane-metal pnc-final)
$(call signoff_step,metal-lane-reset-check,$(MAKE) --no-print-directory metal-lane-reset-check,lane-metal)
$(call signoff_step,metal-pnc-reset-check,$(MAKE) --no-print-directory metal-pnc-reset-check,lane-metal pnc-final)
$(call signoff_step,metal-targets-check,$(MAKE) --no-print-directory metal-targets-check,lane-metal pnc-final)

# Column top, from the 2x2 top's synthesized netlist and the metal ECO lane's views
$(call signoff_step,pnc-column,$(MAKE) --no-print-directory pnc-column pnc-column-abstract,pnc-final lane-metal)
$(call signoff_level,pnc_column,pnc-column,signoff-lane_metal)
$(call signoff_step,column-flat-timing,$(MAKE) --no-print-directory column-flat-timing,pnc-column)
$(call signoff_step,column-clock-report,grep -q '^clock report: PASS' $(BUILD)/pnc_column/final/clock_report.txt,pnc-column)
$(call signoff_step,column-pnc-scan-check,$(MAKE) --no-print-directory column-pnc-scan-check,pnc-column)
$(call signoff_step,column-pnc-reset-check,$(MAKE) --no-print-directory column-pnc-reset-check,pnc-column)
$(call signoff_step,column-targets-check,$(MAKE) --no-print-directory column-targets-check,pnc-column)

# Speed grade, whose top's floorplan reads the frozen top's synthesized netlist
$(call signoff_step,lane-1125,$(MAKE) --no-print-directory lane-1125 lane-1125-abstract,metal-rtl)
$(call signoff_step,lane-1125-equivalence,$(MAKE) --no-print-directory lane-1125-equivalence,lane-1125)
$(call signoff_step,lane-1125-check,$(MAKE) --no-print-directory lane-1125-check,lane-1125)
$(call signoff_step,pnc-1125,$(MAKE) --no-print-directory pnc-1125 pnc-1125-abstract,lane-1125 pnc-final)
$(call signoff_level,lane_1125,lane-1125)
$(call signoff_level,pnc_1125,pnc-1125,signoff-lane_1125)
$(call signoff_step,speed-flat-timing,$(MAKE) --no-print-directory speed-flat-timing,lane-1125 pnc-1125)
$(call signoff_step,speed-clock-report,grep -q '^clock report: PASS' $(BUILD)/pnc_1125/final/clock_report.txt,pnc-1125)
$(call signoff_step,speed-lane-scan-check,$(MAKE) --no-print-directory speed-lane-scan-check,lane-1125)
$(call signoff_step,speed-pnc-scan-check,$(MAKE) --no-print-directory speed-pnc-scan-check,lane-1125 pnc-1125)
$(call signoff_step,speed-lane-reset-check,$(MAKE) --no-print-directory speed-lane-reset-check,lane-1125)
$(call signoff_step,speed-pnc-reset-check,$(MAKE) --no-print-directory speed-pnc-reset-check,lane-1125 pnc-1125)
$(call signoff_step,speed-targets-check,$(MAKE) --no-print-directory speed-targets-check,lane-1125 pnc-1125)

# Area revision
$(call signoff_step,lane-area,$(MAKE) --no-print-directory lane-area lane-area-abstract,metal-rtl)
$(call signoff_step,lane-area-equivalence,$(MAKE) --no-print-directory lane-area-equivalence,lane-area)
$(call signoff_step,lane-area-final-equivalence,$(MAKE) --no-print-directory lane-area-final-equivalence,lane-area)
$(call signoff_step,lane-area-check,$(MAKE) --no-print-directory lane-area-check,lane-area)
$(call signoff_step,pnc-area,$(MAKE) --no-print-directory pnc-area pnc-area-abstract,lane-area)
$(call signoff_level,lane_area,lane-area)
$(call signoff_level,pnc_area,pnc-area,signoff-lane_area)
$(call signoff_step,area-flat-timing,$(MAKE) --no-print-directory area-flat-timing,lane-area pnc-area)
$(call signoff_step,area-clock-report,grep -q '^clock report: PASS' $(BUILD)/pnc_area/final/clock_report.txt,pnc-area)
$(call signoff_step,area-lane-scan-check,$(MAKE) --no-print-directory area-lane-scan-check,lane-area)
$(call signoff_step,area-pnc-scan-check,$(MAKE) --no-print-directory area-pnc-scan-check,lane-area pnc-area)
$(call signoff_step,area-lane-reset-check,$(MAKE) --no-print-directory area-lane-reset-check,lane-area)
$(call signoff_step,area-pnc-reset-check,$(MAKE) --no-print-directory area-pnc-reset-check,lane-area pnc-area)
$(call signoff_step,area-targets-check,$(MAKE) --no-print-directory area-targets-check,lane-area pnc-area)

# Hand-off views, after every other step, because its make walks the stages of every level
SIGNOFF_HANDOFF_NEEDS := lane-abstract pnc-abstract lane-eco pnc-eco lane-metal pnc-metal pnc-column lane-1125 pnc-1125 lane-area pnc-area
$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff,$(SIGNOFF_HANDOFF_NEEDS),$(filter-out $(SIGNOFF_HANDOFF_NEEDS),$(SIGNOFF_STEPS)))

# The steps' makes get the flags that make signoff was given, without any job slots
signoff signoff-release: export SIGNOFF_MAKEFLAGS = $(filter-out -j% --jobserver-auth=% --jobserver-fds=%,$(MAKEFLAGS))

.PHONY: signoff
signoff:
	$(if $(SIGNOFF_DRY_RUN),$(call signoff_list,$(SIGNOFF_STEPS)),$(call signoff_run,$(SIGNOFF_STEPS),$(SIGNOFF_SUMMARY)))

# Release runs of every level side by side, each lane's before its tops', with a summary of their last lines
SIGNOFF_RELEASE_SUMMARY := $(SIGNOFF_LOGS)/release_summary.txt

$(call signoff_release,lane)
$(call signoff_release,pnc,lane)
$(call signoff_release,lane_eco)
$(call signoff_release,pnc_eco,lane_eco)
$(call signoff_release,lane_metal)
$(call signoff_release,pnc_metal,lane_metal)
$(call signoff_release,pnc_column,lane_metal)
$(call signoff_release,lane_1125)
$(call signoff_release,pnc_1125,lane_1125)
$(call signoff_release,lane_area)
$(call signoff_release,pnc_area,lane_area)

.PHONY: signoff-release
signoff-release:
	$(if $(SIGNOFF_DRY_RUN),$(call signoff_list,$(SIGNOFF_RELEASE_STEPS)),$(call signoff_run,$(SIGNOFF_RELEASE_STEPS),$(SIGNOFF_RELEASE_SUMMARY)))

clean-lane:
	rm -rf $(LANE)

FORCE:
