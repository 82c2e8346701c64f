# Metal ECO build

# Lane metal ECO: the twice-patched RTL synthesized as the frozen lane is, then landed on the ECO lane's
# final layout by rewiring spare cells
LANE_METAL := $(BUILD)/lane_metal

.PHONY: lane-metal-synth lane-metal
lane-metal-synth: $(LANE_METAL)/synth/$(DESIGN_NAME).v
lane-metal: $(LANE_METAL)/final/$(DESIGN_NAME).gds

LANE_METAL_VERILOG_FILES := $(patsubst rtl/%,$(METAL_RTL)/%,$(LANE_VERILOG_FILES))
LANE_METAL_SYNTH_INPUTS  := $(LANE_METAL_VERILOG_FILES) $(LANE_SDC) flow/lane/config.mk $(SYNTH_SCRIPT) scripts/report_cells.py

$(LANE_METAL)/synth/inputs.sha256: $(METAL_RTL)/applied.txt FORCE
	@python3 scripts/input_hash.py $@ $(LANE_METAL_SYNTH_INPUTS) --text "$(SYNTH_VERSION)" --text "$(LIB_FILES)"

$(LANE_METAL)/synth/$(DESIGN_NAME).v: export VERILOG_FILES = $(LANE_METAL_VERILOG_FILES)
$(LANE_METAL)/synth/$(DESIGN_NAME).v: $(LANE_METAL)/synth/inputs.sha256
	@echo "lane-metal-synth: synthesizing $(DESIGN_NAME) from $(words $(LANE_METAL_VERILOG_FILES)) twice-patched files"
	@rm -rf $(@D)/stages
	$(call run_synthesis,$(@D))
	python3 scripts/report_cells.py --level lane --slvt-max $(SLVT_MAX_PERCENT) $@ | tee $(@D)/cells.rpt

# Registers whose next state changes from the ECO lane's, proved on both synthesized netlists
LANE_METAL_CHANGE_INPUTS := $(LANE_ECO)/synth/$(DESIGN_NAME).v $(LANE_METAL)/synth/$(DESIGN_NAME).v \
                            scripts/eco_changed_registers.py

$(LANE_METAL)/changed/inputs.sha256: $(LANE_METAL)/synth/$(DESIGN_NAME).v $(LANE_ECO)/synth/$(DESIGN_NAME).v FORCE
	@python3 scripts/input_hash.py $@ $(LANE_METAL_CHANGE_INPUTS) --text "$(LIB_FILES)" --text "$(shell yosys -V)"

$(LANE_METAL)/changed/changed_registers.txt: $(LANE_METAL)/changed/inputs.sha256
	@echo "lane-metal: registers whose next state changes"
	python3 scripts/eco_changed_registers.py --before $(LANE_ECO)/synth/$(DESIGN_NAME).v --after $(LANE_METAL)/synth/$(DESIGN_NAME).v \
	  $(foreach lib,$(LIB_FILES),--lib $(lib)) --work $(@D)/proof --report $@

# The change on the ECO lane's final layout, on spare cells alone, routed globally
# The small allocation change gates the changed registers' hold enable with a clear formed from the
# header and size registers; a spare may stand at most 40 um from the cells that it drives.
LANE_METAL_EDIT_INPUTS := $(LANE_ECO)/final/$(DESIGN_NAME).odb $(LANE_METAL)/changed/changed_registers.txt $(LANE_SDC) \
                          flow/lane/config.mk flow/lane/corners.tcl flow/lane/reports.tcl flow/lane_metal/metal_eco.tcl $(LAYOUT_TIMING_SETUP)

$(LANE_METAL)/eco/inputs.sha256: $(LANE_METAL)/changed/changed_registers.txt $(LANE_ECO)/final/$(DESIGN_NAME).gds FORCE
	@python3 scripts/input_hash.py $@ $(LANE_METAL_EDIT_INPUTS) $(LANE_LAYOUT_TEXT)

$(LANE_METAL)/eco/$(DESIGN_NAME).odb: export METAL_CHANGED = $(LANE_METAL)/changed/changed_registers.txt
$(LANE_METAL)/eco/$(DESIGN_NAME).odb: export METAL_CLEAR_REGISTERS = u_lane_load.beat_header u_lane_load.size_code[1] u_lane_load.size_code[0]
$(LANE_METAL)/eco/$(DESIGN_NAME).odb: export METAL_SPARE_REACH = 40
$(LANE_METAL)/eco/$(DESIGN_NAME).odb: $(LANE_METAL)/eco/inputs.sha256
	@echo "lane-metal: the metal ECO on $(LANE_ECO)/final/$(DESIGN_NAME).odb"
	$(call run_layout,flow/lane_metal/metal_eco.tcl,$(@D),$(LANE_ECO)/final/$(DESIGN_NAME).odb)

# Detailed route, final database, DEF, netlists and parasitics, then the GDS, as for the ECO lane
LANE_METAL_FINAL_INPUTS := $(LANE_METAL)/eco/$(DESIGN_NAME).odb $(LANE_SDC) flow/lane/config.mk flow/lane/corners.tcl \
                           flow/lane/reports.tcl flow/lane_eco/final.tcl flow/lane/extract.tcl flow/common/stream_gds.py $(LAYOUT_TIMING_SETUP)

$(LANE_METAL)/final/inputs.sha256: $(LANE_METAL)/eco/$(DESIGN_NAME).odb FORCE
	@python3 scripts/input_hash.py $@ $(LANE_METAL_FINAL_INPUTS) $(LANE_LAYOUT_TEXT) --text "$(GDS_FILES)" --text "$(PNC_VIA_RESISTANCE)"

$(LANE_METAL)/final/$(DESIGN_NAME).gds: $(LANE_METAL)/final/inputs.sha256
	@echo "lane-metal: routing and final layout of the metal ECO"
	$(call run_layout,flow/lane_eco/final.tcl,$(@D),$(LANE_METAL)/eco/$(DESIGN_NAME).odb)
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(@D)/$(DESIGN_NAME).def --out $@ \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	  --tech $(KLAYOUT_TECH_FILE) --allow-empty '$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(@D)/stream_gds.log

# Worst setup paths of the metal ECO lane, as lane-worst-paths reads the frozen lane's
.PHONY: lane-metal-worst-paths
lane-metal-worst-paths: $(LANE_METAL)/final/$(DESIGN_NAME).gds
	$(call worst_paths,$(LANE_METAL))

# Views of the metal ECO lane for the top, each corner in a session of its own
.PHONY: lane-metal-abstract
lane-metal-abstract: $(LANE_METAL)/$(DESIGN_NAME).lef $(foreach corner,slow typical fast,$(LANE_METAL)/$(DESIGN_NAME)_$(corner).lib) \
                     $(LANE_METAL)/abstract/lef_compare.txt

LANE_METAL_VIEW_SOURCE     := $(LANE_METAL)/final/$(DESIGN_NAME).odb
LANE_METAL_ABSTRACT_INPUTS := $(LANE_METAL_VIEW_SOURCE) $(LANE_METAL)/final/$(DESIGN_NAME).spef $(LANE_SDC) flow/lane/config.mk \
                              flow/lane/abstract.tcl $(LAYOUT_TIMING_SETUP)

.SECONDARY: $(foreach corner,slow typical fast,$(LANE_METAL)/abstract/$(corner)/inputs.sha256)

$(LANE_METAL)/abstract/%/inputs.sha256: $(LANE_METAL)/final/$(DESIGN_NAME).gds FORCE
	@python3 scripts/input_hash.py $@ $(LANE_METAL_ABSTRACT_INPUTS) --text "$(PNR_VERSION)" --text "$(ABSTRACT_LIB_FILES)"

# Slow corner, which also gives the abstract
LANE_METAL_SLOW_VIEWS := $(LANE_METAL)/$(DESIGN_NAME).lef $(LANE_METAL)/$(DESIGN_NAME)_slow.lib $(LANE_METAL)/abstract/slow/clock_arrivals.tsv
$(LANE_METAL_SLOW_VIEWS) &: export ABSTRACT_CORNER = slow
$(LANE_METAL_SLOW_VIEWS) &: export LANE_VIEW_PARASITICS = $(LANE_METAL)/final/$(DESIGN_NAME).spef
$(LANE_METAL_SLOW_VIEWS) &: export ABSTRACT_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
$(LANE_METAL_SLOW_VIEWS) &: $(LANE_METAL)/abstract/slow/inputs.sha256
	@echo "lane-metal-abstract: slow views of $(DESIGN_NAME)"
	$(call run_layout,flow/lane/abstract.tcl,$(LANE_METAL)/abstract/slow,$(LANE_METAL_VIEW_SOURCE))
	cp $(LANE_METAL)/abstract/slow/$(DESIGN_NAME).lef $(LANE_METAL)/$(DESIGN_NAME).lef
	cp $(LANE_METAL)/abstract/slow/$(DESIGN_NAME)_slow.lib $(LANE_METAL)/$(DESIGN_NAME)_slow.lib

# Typical corner
$(LANE_METAL)/$(DESIGN_NAME)_typical.lib: export ABSTRACT_CORNER = typical
$(LANE_METAL)/$(DESIGN_NAME)_typical.lib: export LANE_VIEW_PARASITICS = $(LANE_METAL)/final/$(DESIGN_NAME).spef
$(LANE_METAL)/$(DESIGN_NAME)_typical.lib: export ABSTRACT_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
$(LANE_METAL)/$(DESIGN_NAME)_typical.lib: $(LANE_METAL)/abstract/typical/inputs.sha256
	@echo "lane-metal-abstract: typical view of $(DESIGN_NAME)"
	$(call run_layout,flow/lane/abstract.tcl,$(LANE_METAL)/abstract/typical,$(LANE_METAL_VIEW_SOURCE))
	cp $(LANE_METAL)/abstract/typical/$(DESIGN_NAME)_typical.lib $@

# Fast corner
LANE_METAL_FAST_VIEWS := $(LANE_METAL)/$(DESIGN_NAME)_fast.lib $(LANE_METAL)/abstract/fast/clock_arrivals.tsv
$(LANE_METAL_FAST_VIEWS) &: export ABSTRACT_CORNER = fast
$(LANE_METAL_FAST_VIEWS) &: export LANE_VIEW_PARASITICS = $(LANE_METAL)/final/$(DESIGN_NAME).spef
$(LANE_METAL_FAST_VIEWS) &: export ABSTRACT_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
$(LANE_METAL_FAST_VIEWS) &: $(LANE_METAL)/abstract/fast/inputs.sha256
	@echo "lane-metal-abstract: fast view of $(DESIGN_NAME)"
	$(call run_layout,flow/lane/abstract.tcl,$(LANE_METAL)/abstract/fast,$(LANE_METAL_VIEW_SOURCE))
	cp $(LANE_METAL)/abstract/fast/$(DESIGN_NAME)_fast.lib $(LANE_METAL)/$(DESIGN_NAME)_fast.lib

# The top places the metal ECO lane where the ECO lane stood, so outline and pins must be the same
$(LANE_METAL)/abstract/lef_compare.txt: $(LANE_METAL)/$(DESIGN_NAME).lef
	python3 scripts/eco_compare_lef.py --before $(LANE_ECO)/$(DESIGN_NAME).lef --after $< --macro $(DESIGN_NAME) --report $@

# Top with the metal ECO lane in every lane instance: the ECO top's layout, streamed with the new lane's GDS
PNC_METAL := $(BUILD)/pnc_metal

.PHONY: pnc-metal
pnc-metal: $(PNC_METAL)/$(PNC_DESIGN_NAME).def $(PNC_METAL)/$(PNC_DESIGN_NAME).gds $(PNC_METAL)/clock_report.txt

# The metal ECO leaves the top's own layout as it is, so its DEF is the ECO top's
$(PNC_METAL)/$(PNC_DESIGN_NAME).def: $(PNC_ECO)/$(PNC_DESIGN_NAME).def
	@mkdir -p $(@D)
	cp $< $@

$(PNC_METAL)/gds.sha256: $(PNC_METAL)/$(PNC_DESIGN_NAME).def $(LANE_METAL)/final/$(DESIGN_NAME).gds FORCE
	@python3 scripts/input_hash.py $@ $(PNC_METAL)/$(PNC_DESIGN_NAME).def $(LANE_METAL)/final/$(DESIGN_NAME).gds \
	  $(LANE_METAL)/$(DESIGN_NAME).lef flow/common/stream_gds.py --text "$(GDS_FILES)" --text "$(PNC_MACRO_GDS)"

$(PNC_METAL)/$(PNC_DESIGN_NAME).gds: $(PNC_METAL)/gds.sha256
	@echo "pnc-metal: streaming $(PNC_DESIGN_NAME) with $(LANE_METAL)/final/$(DESIGN_NAME).gds"
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(PNC_METAL)/$(PNC_DESIGN_NAME).def --out $@ \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(PNC_MACRO_LEF) $(LANE_METAL)/$(DESIGN_NAME).lef,--lef $(lef)) \
	  $(foreach gds,$(GDS_FILES) $(PNC_MACRO_GDS) $(LANE_METAL)/final/$(DESIGN_NAME).gds,--gds $(gds)) \
	  --tech $(KLAYOUT_TECH_FILE) --allow-empty '$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(PNC_METAL)/stream_gds.log

# Insertion delay and skew over both levels with the metal ECO lane's arrivals
$(PNC_METAL)/clock_report.txt: $(PNC)/final/$(PNC_DESIGN_NAME).odb $(LANE_METAL)/abstract/slow/clock_arrivals.tsv \
                               $(LANE_METAL)/abstract/fast/clock_arrivals.tsv scripts/clock_report.py
	@mkdir -p $(@D)
	python3 scripts/clock_report.py --max-insertion $(PNC_MAX_INSERTION) --max-skew $(PNC_MAX_SKEW) \
	  --corner slow $(PNC)/final/clock_arrivals_slow.tsv $(LANE_METAL)/abstract/slow/clock_arrivals.tsv \
	  --corner fast $(PNC)/final/clock_arrivals_fast.tsv $(LANE_METAL)/abstract/fast/clock_arrivals.tsv | tee $@

# The top's views with the metal ECO lane, each corner in a session of its own
.PHONY: pnc-metal-abstract
pnc-metal-abstract: $(foreach corner,slow typical fast,$(PNC_METAL)/$(PNC_DESIGN_NAME)_$(corner).lib)

PNC_METAL_ABSTRACT_INPUTS := $(PNC)/final/$(PNC_DESIGN_NAME).odb $(PNC)/final/$(PNC_DESIGN_NAME).spef $(PNC_SDC) \
                             flow/pnc/config.mk flow/pnc/abstract.tcl $(LANE_METAL)/$(DESIGN_NAME).lef $(LAYOUT_TIMING_SETUP)

.SECONDARY: $(foreach corner,slow typical fast,$(PNC_METAL)/abstract/$(corner)/inputs.sha256)

$(PNC_METAL)/abstract/%/inputs.sha256: $(PNC)/final/$(PNC_DESIGN_NAME).odb FORCE
	@python3 scripts/input_hash.py $@ $(PNC_METAL_ABSTRACT_INPUTS) --text "$(PNR_VERSION)" --text "$(ABSTRACT_LIB_FILES)"

$(PNC_METAL)/$(PNC_DESIGN_NAME)_%.lib: export PNC_LANE_LEF = $(LANE_METAL)/$(DESIGN_NAME).lef
$(PNC_METAL)/$(PNC_DESIGN_NAME)_%.lib: export ABSTRACT_CORNER = $*
$(PNC_METAL)/$(PNC_DESIGN_NAME)_slow.lib: export ABSTRACT_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PNC_MACRO_LIB) $(LANE_METAL)/$(DESIGN_NAME)_slow.lib
$(PNC_METAL)/$(PNC_DESIGN_NAME)_typical.lib: export ABSTRACT_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PNC_MACRO_LIB) $(LANE_METAL)/$(DESIGN_NAME)_typical.lib
$(PNC_METAL)/$(PNC_DESIGN_NAME)_fast.lib: export ABSTRACT_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PNC_MACRO_LIB) $(LANE_METAL)/$(DESIGN_NAME)_fast.lib
$(PNC_METAL)/$(PNC_DESIGN_NAME)_%.lib: $(PNC_METAL)/abstract/%/inputs.sha256 $(LANE_METAL)/$(DESIGN_NAME)_%.lib
	@echo "pnc-metal-abstract: $* view of $(PNC_DESIGN_NAME) with the metal ECO lane"
	$(call run_layout,flow/pnc/abstract.tcl,$(PNC_METAL)/abstract/$*,$(PNC)/final/$(PNC_DESIGN_NAME).odb)
	cp $(PNC_METAL)/abstract/$*/$(PNC_DESIGN_NAME)_$*.lib $@
	cp $(PNC_METAL)/abstract/$*/$(PNC_DESIGN_NAME).lef $(PNC_METAL)/$(PNC_DESIGN_NAME).lef

# The project's own checks on the metal ECO's netlists, into folders of their own
METAL_FINAL := LANE_TEST_NETLIST=$(LANE_METAL)/final/$(DESIGN_NAME).v PNC_TEST_NETLIST=$(PNC)/final/$(PNC_DESIGN_NAME).v \
               NETLIST_CHECKS=$(BUILD)/checks_metal
METAL_FLAT  := FLAT=$(BUILD)/flat_metal FLAT_LANE_NETLIST=$(LANE_METAL)/final/$(DESIGN_NAME).v \
               FLAT_LANE_PARASITICS=$(LANE_METAL)/final/$(DESIGN_NAME).spef

.PHONY: metal-flat-timing metal-lane-scan-check metal-pnc-scan-check metal-lane-reset-check metal-pnc-reset-check metal-targets-check
metal-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(METAL_FLAT)

metal-lane-scan-check metal-pnc-scan-check metal-lane-reset-check metal-pnc-reset-check:
	$(MAKE) --no-print-directory $(patsubst metal-%,%,$@) $(METAL_FINAL)

metal-targets-check: $(LANE_METAL)/final/$(DESIGN_NAME).gds
	$(MAKE) --no-print-directory targets-check TARGETS_LANE_DEF=$(LANE_METAL)/final/$(DESIGN_NAME).def
	@grep '^metal: ' $(LANE_METAL)/eco/metal_eco.log | grep 'spares used\|pool left: [0-9]* spares'
