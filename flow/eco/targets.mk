# ECO build

ECO := $(BUILD)/eco

# Patched copies of the RTL: each design's patches, in order, applied to a copy of rtl/
# The ECO design takes the weighted pilot patch alone, and the metal ECO design
# takes the small allocation patch on top of it.
ECO_PATCHES    := eco/weighted_pilots.patch
METAL_PATCHES  := eco/weighted_pilots.patch eco/small_allocation_taps.patch
ECO_RTL        := $(ECO)/rtl
METAL          := $(BUILD)/metal
METAL_RTL      := $(METAL)/rtl
RTL_SOURCES    := $(sort $(wildcard rtl/*/*.sv))

.PHONY: eco-rtl metal-rtl
eco-rtl: $(ECO_RTL)/applied.txt
metal-rtl: $(METAL_RTL)/applied.txt

$(ECO)/rtl_inputs.sha256: FORCE
	@python3 scripts/input_hash.py $@ $(RTL_SOURCES) $(ECO_PATCHES)

$(METAL)/rtl_inputs.sha256: FORCE
	@python3 scripts/input_hash.py $@ $(RTL_SOURCES) $(METAL_PATCHES)

# Copy rtl/ into folder $(1) and apply the patches $(2)
define patched_rtl
	@echo "patching: $(words $(2)) patches on a copy of rtl/ in $(1)"
	@rm -rf $(1) $(1).patched
	@mkdir -p $(1).patched
	cp -r rtl $(1).patched/rtl
	$(foreach patch,$(2),patch -p1 -s -d $(1).patched < $(patch) &&) true
	mv $(1).patched/rtl $(1)
	@rm -rf $(1).patched
	@echo "$(2)" > $(1)/applied.txt
endef

$(ECO_RTL)/applied.txt: $(ECO)/rtl_inputs.sha256
	$(call patched_rtl,$(ECO_RTL),$(ECO_PATCHES))

$(METAL_RTL)/applied.txt: $(METAL)/rtl_inputs.sha256
	$(call patched_rtl,$(METAL_RTL),$(METAL_PATCHES))

# Lane ECO: the patched RTL synthesized as the frozen lane is, then landed on the frozen lane's final layout
LANE_ECO := $(BUILD)/lane_eco

.PHONY: lane-eco-synth
lane-eco-synth: $(LANE_ECO)/synth/$(DESIGN_NAME).v

# Synthesis of the patched copy, with the frozen lane's script and settings
LANE_ECO_VERILOG_FILES := $(patsubst rtl/%,$(ECO_RTL)/%,$(LANE_VERILOG_FILES))
LANE_ECO_SYNTH_INPUTS  := $(LANE_ECO_VERILOG_FILES) $(LANE_SDC) flow/lane/config.mk $(SYNTH_SCRIPT) scripts/report_cells.py

$(LANE_ECO)/synth/inputs.sha256: $(ECO_RTL)/applied.txt FORCE
	@python3 scripts/input_hash.py $@ $(LANE_ECO_SYNTH_INPUTS) --text "$(SYNTH_VERSION)" --text "$(LIB_FILES)"

$(LANE_ECO)/synth/$(DESIGN_NAME).v: export VERILOG_FILES = $(LANE_ECO_VERILOG_FILES)
$(LANE_ECO)/synth/$(DESIGN_NAME).v: $(LANE_ECO)/synth/inputs.sha256
	@echo "lane-eco-synth: synthesizing $(DESIGN_NAME) from $(words $(LANE_ECO_VERILOG_FILES)) patched files"
	@rm -rf $(@D)/stages
	$(call run_synthesis,$(@D))
	python3 scripts/report_cells.py --level lane --slvt-max $(SLVT_MAX_PERCENT) $@ | tee $(@D)/cells.rpt

# Registers whose next state changes, proved on both synthesized netlists, and the new cones that drive them
# The frozen lane's files are read as they are and never made here.
.PHONY: lane-eco
lane-eco: $(LANE_ECO)/final/changes.rpt

LANE_ECO_CONE_INPUTS := $(LANE)/synth/$(DESIGN_NAME).v $(LANE_ECO)/synth/$(DESIGN_NAME).v \
                        scripts/eco_changed_registers.py scripts/eco_cone.py

$(LANE_ECO)/cones/inputs.sha256: $(LANE_ECO)/synth/$(DESIGN_NAME).v FORCE
	@python3 scripts/input_hash.py $@ $(LANE_ECO_CONE_INPUTS) --text "$(LIB_FILES)" --text "$(shell yosys -V)"

$(LANE_ECO)/cones/cones.tcl: $(LANE_ECO)/cones/inputs.sha256
	@echo "lane-eco: registers whose next state changes"
	python3 scripts/eco_changed_registers.py --before $(LANE)/synth/$(DESIGN_NAME).v --after $(LANE_ECO)/synth/$(DESIGN_NAME).v \
	  $(foreach lib,$(LIB_FILES),--lib $(lib)) --work $(@D)/proof --report $(@D)/changed_registers.txt
	python3 scripts/eco_cone.py --netlist $(LANE_ECO)/synth/$(DESIGN_NAME).v --changed $(@D)/changed_registers.txt \
	  $(foreach lib,$(LIB_FILES),--lib $(lib)) --out $@ | tee $(@D)/cones.log

# The cones on the frozen lane's final layout: spares first, then new cells beside them, routed globally
LANE_ECO_EDIT_INPUTS := $(LANE)/final/$(DESIGN_NAME).odb $(LANE)/final/$(DESIGN_NAME).spef $(LANE_ECO)/cones/cones.tcl \
                        $(LANE_SDC) flow/lane/config.mk \
                        flow/lane/corners.tcl flow/lane/reports.tcl flow/lane_eco/eco.tcl $(LAYOUT_TIMING_SETUP)

$(LANE_ECO)/eco/inputs.sha256: $(LANE_ECO)/cones/cones.tcl FORCE
	@python3 scripts/input_hash.py $@ $(LANE_ECO_EDIT_INPUTS) $(LANE_LAYOUT_TEXT)

# Fillers come out within 4 um of each new cell, a new cell may move 20 um to find room, and a
# cone cell takes a spare only within 10 um of its place. The frozen lane's extracted wires set the
# repair's setup margin.
$(LANE_ECO)/eco/$(DESIGN_NAME).odb: export ECO_CONES = $(LANE_ECO)/cones/cones.tcl
$(LANE_ECO)/eco/$(DESIGN_NAME).odb: export ECO_FROZEN_PARASITICS = $(LANE)/final/$(DESIGN_NAME).spef
$(LANE_ECO)/eco/$(DESIGN_NAME).odb: export ECO_FILL_MARGIN = 4
$(LANE_ECO)/eco/$(DESIGN_NAME).odb: export ECO_MAX_DISPLACEMENT = 20
$(LANE_ECO)/eco/$(DESIGN_NAME).odb: export ECO_SPARE_REACH = 10
$(LANE_ECO)/eco/$(DESIGN_NAME).odb: $(LANE_ECO)/eco/inputs.sha256
	@echo "lane-eco: the ECO on $(LANE)/final/$(DESIGN_NAME).odb"
	$(call run_layout,flow/lane_eco/eco.tcl,$(@D),$(LANE)/final/$(DESIGN_NAME).odb)

# Detailed route, final database, DEF, netlists and parasitics, then the GDS as the frozen lane's
LANE_ECO_FINAL_INPUTS := $(LANE_ECO)/eco/$(DESIGN_NAME).odb $(LANE_SDC) flow/lane/config.mk flow/lane/corners.tcl \
                         flow/lane/reports.tcl flow/lane_eco/final.tcl flow/lane/extract.tcl flow/common/stream_gds.py $(LAYOUT_TIMING_SETUP)

$(LANE_ECO)/final/inputs.sha256: $(LANE_ECO)/eco/$(DESIGN_NAME).odb FORCE
	@python3 scripts/input_hash.py $@ $(LANE_ECO_FINAL_INPUTS) $(LANE_LAYOUT_TEXT) --text "$(GDS_FILES)" --text "$(PNC_VIA_RESISTANCE)"

$(LANE_ECO)/final/$(DESIGN_NAME).gds: $(LANE_ECO)/final/inputs.sha256
	@echo "lane-eco: routing and final layout of the ECO"
	$(call run_layout,flow/lane_eco/final.tcl,$(@D),$(LANE_ECO)/eco/$(DESIGN_NAME).odb)
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(@D)/$(DESIGN_NAME).def --out $@ \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	  --tech $(KLAYOUT_TECH_FILE) --allow-empty '$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(@D)/stream_gds.log

# Cells added, removed, resized and moved; outline, pins and SRAMs must stay
$(LANE_ECO)/final/changes.rpt: $(LANE_ECO)/final/$(DESIGN_NAME).gds scripts/eco_compare.py
	python3 scripts/eco_compare.py --before $(LANE)/final/$(DESIGN_NAME).def --after $(LANE_ECO)/final/$(DESIGN_NAME).def \
	  --min-unmoved 97 --report $@

# Worst setup paths of the ECO lane, as lane-worst-paths reads the frozen lane's
.PHONY: lane-eco-worst-paths
lane-eco-worst-paths: $(LANE_ECO)/final/$(DESIGN_NAME).gds
	$(call worst_paths,$(LANE_ECO))

# Views of the ECO lane for the top, each corner in a session of its own, as the frozen lane's are made
.PHONY: lane-eco-abstract
lane-eco-abstract: $(LANE_ECO)/$(DESIGN_NAME).lef $(foreach corner,slow typical fast,$(LANE_ECO)/$(DESIGN_NAME)_$(corner).lib) \
                   $(LANE_ECO)/abstract/lef_compare.txt

LANE_ECO_VIEW_SOURCE     := $(LANE_ECO)/final/$(DESIGN_NAME).odb
LANE_ECO_ABSTRACT_INPUTS := $(LANE_ECO_VIEW_SOURCE) $(LANE_ECO)/final/$(DESIGN_NAME).spef $(LANE_SDC) flow/lane/config.mk \
                            flow/lane/abstract.tcl $(LAYOUT_TIMING_SETUP)

$(LANE_ECO)/abstract/%/inputs.sha256: $(LANE_ECO)/final/changes.rpt FORCE
	@python3 scripts/input_hash.py $@ $(LANE_ECO_ABSTRACT_INPUTS) --text "$(PNR_VERSION)" --text "$(ABSTRACT_LIB_FILES)"

# Slow corner, which also gives the abstract
LANE_ECO_SLOW_VIEWS := $(LANE_ECO)/$(DESIGN_NAME).lef $(LANE_ECO)/$(DESIGN_NAME)_slow.lib $(LANE_ECO)/abstract/slow/clock_arrivals.tsv
$(LANE_ECO_SLOW_VIEWS) &: export ABSTRACT_CORNER = slow
$(LANE_ECO_SLOW_VIEWS) &: export LANE_VIEW_PARASITICS = $(LANE_ECO)/final/$(DESIGN_NAME).spef
$(LANE_ECO_SLOW_VIEWS) &: export ABSTRACT_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
$(LANE_ECO_SLOW_VIEWS) &: $(LANE_ECO)/abstract/slow/inputs.sha256
	@echo "lane-eco-abstract: slow views of $(DESIGN_NAME)"
	$(call run_layout,flow/lane/abstract.tcl,$(LANE_ECO)/abstract/slow,$(LANE_ECO_VIEW_SOURCE))
	cp $(LANE_ECO)/abstract/slow/$(DESIGN_NAME).lef $(LANE_ECO)/$(DESIGN_NAME).lef
	cp $(LANE_ECO)/abstract/slow/$(DESIGN_NAME)_slow.lib $(LANE_ECO)/$(DESIGN_NAME)_slow.lib

# Typical corner
$(LANE_ECO)/$(DESIGN_NAME)_typical.lib: export ABSTRACT_CORNER = typical
$(LANE_ECO)/$(DESIGN_NAME)_typical.lib: export LANE_VIEW_PARASITICS = $(LANE_ECO)/final/$(DESIGN_NAME).spef
$(LANE_ECO)/$(DESIGN_NAME)_typical.lib: export ABSTRACT_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
$(LANE_ECO)/$(DESIGN_NAME)_typical.lib: $(LANE_ECO)/abstract/typical/inputs.sha256
	@echo "lane-eco-abstract: typical view of $(DESIGN_NAME)"
	$(call run_layout,flow/lane/abstract.tcl,$(LANE_ECO)/abstract/typical,$(LANE_ECO_VIEW_SOURCE))
	cp $(LANE_ECO)/abstract/typical/$(DESIGN_NAME)_typical.lib $@

# Fast corner
LANE_ECO_FAST_VIEWS := $(LANE_ECO)/$(DESIGN_NAME)_fast.lib $(LANE_ECO)/abstract/fast/clock_arrivals.tsv
$(LANE_ECO_FAST_VIEWS) &: export ABSTRACT_CORNER = fast
$(LANE_ECO_FAST_VIEWS) &: export LANE_VIEW_PARASITICS = $(LANE_ECO)/final/$(DESIGN_NAME).spef
$(LANE_ECO_FAST_VIEWS) &: export ABSTRACT_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
$(LANE_ECO_FAST_VIEWS) &: $(LANE_ECO)/abstract/fast/inputs.sha256
	@echo "lane-eco-abstract: fast view of $(DESIGN_NAME)"
	$(call run_layout,flow/lane/abstract.tcl,$(LANE_ECO)/abstract/fast,$(LANE_ECO_VIEW_SOURCE))
	cp $(LANE_ECO)/abstract/fast/$(DESIGN_NAME)_fast.lib $(LANE_ECO)/$(DESIGN_NAME)_fast.lib

# The top places the ECO lane in the frozen lane's place, so outline and pins must be the same
$(LANE_ECO)/abstract/lef_compare.txt: $(LANE_ECO)/$(DESIGN_NAME).lef
	python3 scripts/eco_compare_lef.py --before $(LANE)/$(DESIGN_NAME).lef --after $< --macro $(DESIGN_NAME) --report $@

# Top with the ECO lane in every lane instance: the frozen top's layout, streamed with the ECO lane's GDS
PNC_ECO := $(BUILD)/pnc_eco

.PHONY: pnc-eco
pnc-eco: $(PNC_ECO)/$(PNC_DESIGN_NAME).def $(PNC_ECO)/$(PNC_DESIGN_NAME).gds $(PNC_ECO)/clock_report.txt

# The ECO leaves the top's own layout as it is, so its DEF is the frozen top's, kept beside its GDS
$(PNC_ECO)/$(PNC_DESIGN_NAME).def: $(PNC)/final/$(PNC_DESIGN_NAME).odb
	@mkdir -p $(@D)
	cp $(PNC)/final/$(PNC_DESIGN_NAME).def $@

$(PNC_ECO)/gds.sha256: $(PNC_ECO)/$(PNC_DESIGN_NAME).def $(LANE_ECO)/final/$(DESIGN_NAME).gds FORCE
	@python3 scripts/input_hash.py $@ $(PNC_ECO)/$(PNC_DESIGN_NAME).def $(LANE_ECO)/final/$(DESIGN_NAME).gds \
	  $(LANE_ECO)/$(DESIGN_NAME).lef flow/common/stream_gds.py --text "$(GDS_FILES)" --text "$(PNC_MACRO_GDS)"

$(PNC_ECO)/$(PNC_DESIGN_NAME).gds: $(PNC_ECO)/gds.sha256
	@echo "pnc-eco: streaming $(PNC_DESIGN_NAME) with $(LANE_ECO)/final/$(DESIGN_NAME).gds"
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(PNC_ECO)/$(PNC_DESIGN_NAME).def --out $@ \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(PNC_MACRO_LEF) $(LANE_ECO)/$(DESIGN_NAME).lef,--lef $(lef)) \
	  $(foreach gds,$(GDS_FILES) $(PNC_MACRO_GDS) $(LANE_ECO)/final/$(DESIGN_NAME).gds,--gds $(gds)) \
	  --tech $(KLAYOUT_TECH_FILE) --allow-empty '$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(PNC_ECO)/stream_gds.log

# Insertion delay and skew over both levels with the ECO lane's arrivals
$(PNC_ECO)/clock_report.txt: $(PNC)/final/$(PNC_DESIGN_NAME).odb $(LANE_ECO)/abstract/slow/clock_arrivals.tsv \
                             $(LANE_ECO)/abstract/fast/clock_arrivals.tsv scripts/clock_report.py
	@mkdir -p $(@D)
	python3 scripts/clock_report.py --max-insertion $(PNC_MAX_INSERTION) --max-skew $(PNC_MAX_SKEW) \
	  --corner slow $(PNC)/final/clock_arrivals_slow.tsv $(LANE_ECO)/abstract/slow/clock_arrivals.tsv \
	  --corner fast $(PNC)/final/clock_arrivals_fast.tsv $(LANE_ECO)/abstract/fast/clock_arrivals.tsv | tee $@

# The top's views with the ECO lane, each corner in a session of its own, as pnc-abstract makes the frozen ones
.PHONY: pnc-eco-abstract
pnc-eco-abstract: $(foreach corner,slow typical fast,$(PNC_ECO)/$(PNC_DESIGN_NAME)_$(corner).lib)

PNC_ECO_ABSTRACT_INPUTS := $(PNC)/final/$(PNC_DESIGN_NAME).odb $(PNC)/final/$(PNC_DESIGN_NAME).spef $(PNC_SDC) \
                           flow/pnc/config.mk flow/pnc/abstract.tcl $(LANE_ECO)/$(DESIGN_NAME).lef $(LAYOUT_TIMING_SETUP)

# Keep the hashes, which make would otherwise remove as intermediate files of the pattern rule
.SECONDARY: $(foreach corner,slow typical fast,$(PNC_ECO)/abstract/$(corner)/inputs.sha256)

$(PNC_ECO)/abstract/%/inputs.sha256: $(PNC)/final/$(PNC_DESIGN_NAME).odb FORCE
	@python3 scripts/input_hash.py $@ $(PNC_ECO_ABSTRACT_INPUTS) --text "$(PNR_VERSION)" --text "$(ABSTRACT_LIB_FILES)"

$(PNC_ECO)/$(PNC_DESIGN_NAME)_%.lib: export PNC_LANE_LEF = $(LANE_ECO)/$(DESIGN_NAME).lef
$(PNC_ECO)/$(PNC_DESIGN_NAME)_%.lib: export ABSTRACT_CORNER = $*
$(PNC_ECO)/$(PNC_DESIGN_NAME)_slow.lib: export ABSTRACT_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PNC_MACRO_LIB) $(LANE_ECO)/$(DESIGN_NAME)_slow.lib
$(PNC_ECO)/$(PNC_DESIGN_NAME)_typical.lib: export ABSTRACT_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PNC_MACRO_LIB) $(LANE_ECO)/$(DESIGN_NAME)_typical.lib
$(PNC_ECO)/$(PNC_DESIGN_NAME)_fast.lib: export ABSTRACT_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PNC_MACRO_LIB) $(LANE_ECO)/$(DESIGN_NAME)_fast.lib
$(PNC_ECO)/$(PNC_DESIGN_NAME)_%.lib: $(PNC_ECO)/abstract/%/inputs.sha256 $(LANE_ECO)/$(DESIGN_NAME)_%.lib
	@echo "pnc-eco-abstract: $* view of $(PNC_DESIGN_NAME) with the ECO lane"
	$(call run_layout,flow/pnc/abstract.tcl,$(PNC_ECO)/abstract/$*,$(PNC)/final/$(PNC_DESIGN_NAME).odb)
	cp $(PNC_ECO)/abstract/$*/$(PNC_DESIGN_NAME)_$*.lib $@
	cp $(PNC_ECO)/abstract/$*/$(PNC_DESIGN_NAME).lef $(PNC_ECO)/$(PNC_DESIGN_NAME).lef

# The project's own checks on the ECO's netlists, into folders of their own
ECO_FINAL := LANE_TEST_NETLIST=$(LANE_ECO)/final/$(DESIGN_NAME).v PNC_TEST_NETLIST=$(PNC)/final/$(PNC_DESIGN_NAME).v \
             NETLIST_CHECKS=$(BUILD)/checks_eco
ECO_FLAT  := FLAT=$(BUILD)/flat_eco FLAT_LANE_NETLIST=$(LANE_ECO)/final/$(DESIGN_NAME).v \
             FLAT_LANE_PARASITICS=$(LANE_ECO)/final/$(DESIGN_NAME).spef

.PHONY: eco-flat-timing eco-lane-scan-check eco-pnc-scan-check eco-lane-reset-check eco-pnc-reset-check eco-targets-check
eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(ECO_FLAT)

eco-lane-scan-check eco-pnc-scan-check eco-lane-reset-check eco-pnc-reset-check:
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(ECO_FINAL)

eco-targets-check: $(LANE_ECO)/final/changes.rpt
	$(MAKE) --no-print-directory targets-check TARGETS_LANE_DEF=$(LANE_ECO)/final/$(DESIGN_NAME).def
	@grep '^bound: ' $(LANE_ECO)/final/changes.rpt
	@grep -q '^srams: 9, names, places and orientations same' $(LANE_ECO)/final/changes.rpt

# Hand-off views of both levels of every design: GDS, LEF, Liberty at three corners, netlist, SPEF and stand-alone SDC
HANDOFF := $(BUILD)/handoff

# Copy views into a hand-off folder: $(1) folder, $(2) level name, $(3) GDS, $(4) LEF, $(5) Liberty prefix, $(6) netlist, $(7) SPEF
define handoff_views
	@mkdir -p $(1)
	cp $(3) $(1)/$(2).gds
	cp $(4) $(1)/$(2).lef
	$(foreach corner,slow typical fast,cp $(5)_$(corner).lib $(1)/$(2)_$(corner).lib &&) true
	cp $(6) $(1)/$(2).v
	cp $(7) $(1)/$(2).spef
endef

# Write one level's stand-alone SDC of each mode: $(1) folder, $(2) name, $(3) DEF, $(4) LEFs, $(5) libraries, $(6) SDC of func
define handoff_sdc
	$(foreach mode,func shift,HANDOFF_LEFS="$(4)" HANDOFF_LIBS="$(5)" HANDOFF_DEF=$(3) \
	  HANDOFF_SDC=$(subst _func.sdc,_$(mode).sdc,$(6)) HANDOFF_OUTPUT=$(1)/$(2)_$(mode).sdc \
	  openroad -exit -no_splash flow/common/handoff_sdc.tcl > $(1)/$(2)_$(mode)_sdc.log 2>&1 &&) true
endef

LANE_HANDOFF_LIBS := $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
PNC_HANDOFF_LIBS  := $(WC_NLDM_LIB_FILES) $(PNC_MACRO_LIB)

.PHONY: handoff
handoff: lane-abstract pnc-abstract lane-eco-abstract pnc-eco pnc-eco-abstract lane-metal-abstract pnc-metal pnc-metal-abstract \
         pnc-column pnc-column-abstract lane-1125-abstract pnc-1125 pnc-1125-abstract lane-area-abstract pnc-area pnc-area-abstract
	@rm -rf $(HANDOFF)
	$(call handoff_views,$(HANDOFF)/frozen/lane,$(DESIGN_NAME),$(LANE)/final/$(DESIGN_NAME).gds,$(LANE)/$(DESIGN_NAME).lef,$(LANE)/$(DESIGN_NAME),$(LANE)/final/$(DESIGN_NAME).v,$(LANE)/final/$(DESIGN_NAME).spef)
	$(call handoff_sdc,$(HANDOFF)/frozen/lane,$(DESIGN_NAME),$(LANE)/final/$(DESIGN_NAME).def,$(ADDITIONAL_LEFS),$(LANE_HANDOFF_LIBS),$(LANE_SDC))
	$(call handoff_views,$(HANDOFF)/frozen/pnc,$(PNC_DESIGN_NAME),$(PNC)/final/$(PNC_DESIGN_NAME).gds,$(PNC)/$(PNC_DESIGN_NAME).lef,$(PNC)/$(PNC_DESIGN_NAME),$(PNC)/final/$(PNC_DESIGN_NAME).v,$(PNC)/final/$(PNC_DESIGN_NAME).spef)
	$(call handoff_sdc,$(HANDOFF)/frozen/pnc,$(PNC_DESIGN_NAME),$(PNC)/final/$(PNC_DESIGN_NAME).def,$(ADDITIONAL_LEFS) $(PNC_MACRO_LEF) $(PNC_LANE_LEF),$(PNC_HANDOFF_LIBS) $(PNC_LANE_LIB),$(PNC_SDC))
	$(call handoff_views,$(HANDOFF)/eco/lane,$(DESIGN_NAME),$(LANE_ECO)/final/$(DESIGN_NAME).gds,$(LANE_ECO)/$(DESIGN_NAME).lef,$(LANE_ECO)/$(DESIGN_NAME),$(LANE_ECO)/final/$(DESIGN_NAME).v,$(LANE_ECO)/final/$(DESIGN_NAME).spef)
	$(call handoff_sdc,$(HANDOFF)/eco/lane,$(DESIGN_NAME),$(LANE_ECO)/final/$(DESIGN_NAME).def,$(ADDITIONAL_LEFS),$(LANE_HANDOFF_LIBS),$(LANE_SDC))
	$(call handoff_views,$(HANDOFF)/eco/pnc,$(PNC_DESIGN_NAME),$(PNC_ECO)/$(PNC_DESIGN_NAME).gds,$(PNC_ECO)/$(PNC_DESIGN_NAME).lef,$(PNC_ECO)/$(PNC_DESIGN_NAME),$(PNC)/final/$(PNC_DESIGN_NAME).v,$(PNC)/final/$(PNC_DESIGN_NAME).spef)
	$(call handoff_sdc,$(HANDOFF)/eco/pnc,$(PNC_DESIGN_NAME),$(PNC)/final/$(PNC_DESIGN_NAME).def,$(ADDITIONAL_LEFS) $(PNC_MACRO_LEF) $(LANE_ECO)/$(DESIGN_NAME).lef,$(PNC_HANDOFF_LIBS) $(LANE_ECO)/$(DESIGN_NAME)_slow.lib,$(PNC_SDC))
	$(call handoff_views,$(HANDOFF)/metal/lane,$(DESIGN_NAME),$(LANE_METAL)/final/$(DESIGN_NAME).gds,$(LANE_METAL)/$(DESIGN_NAME).lef,$(LANE_METAL)/$(DESIGN_NAME),$(LANE_METAL)/final/$(DESIGN_NAME).v,$(LANE_METAL)/final/$(DESIGN_NAME).spef)
	$(call handoff_sdc,$(HANDOFF)/metal/lane,$(DESIGN_NAME),$(LANE_METAL)/final/$(DESIGN_NAME).def,$(ADDITIONAL_LEFS),$(LANE_HANDOFF_LIBS),$(LANE_SDC))
	$(call handoff_views,$(HANDOFF)/metal/pnc,$(PNC_DESIGN_NAME),$(PNC_METAL)/$(PNC_DESIGN_NAME).gds,$(PNC_METAL)/$(PNC_DESIGN_NAME).lef,$(PNC_METAL)/$(PNC_DESIGN_NAME),$(PNC)/final/$(PNC_DESIGN_NAME).v,$(PNC)/final/$(PNC_DESIGN_NAME).spef)
	$(call handoff_sdc,$(HANDOFF)/metal/pnc,$(PNC_DESIGN_NAME),$(PNC)/final/$(PNC_DESIGN_NAME).def,$(ADDITIONAL_LEFS) $(PNC_MACRO_LEF) $(LANE_METAL)/$(DESIGN_NAME).lef,$(PNC_HANDOFF_LIBS) $(LANE_METAL)/$(DESIGN_NAME)_slow.lib,$(PNC_SDC))
	$(call handoff_views,$(HANDOFF)/column/pnc,$(PNC_DESIGN_NAME),$(PNC_COLUMN)/final/$(PNC_DESIGN_NAME).gds,$(PNC_COLUMN)/$(PNC_DESIGN_NAME).lef,$(PNC_COLUMN)/$(PNC_DESIGN_NAME),$(PNC_COLUMN)/final/$(PNC_DESIGN_NAME).v,$(PNC_COLUMN)/final/$(PNC_DESIGN_NAME).spef)
	$(call handoff_sdc,$(HANDOFF)/column/pnc,$(PNC_DESIGN_NAME),$(PNC_COLUMN)/final/$(PNC_DESIGN_NAME).def,$(ADDITIONAL_LEFS) $(PNC_MACRO_LEF) $(LANE_METAL)/$(DESIGN_NAME).lef,$(PNC_HANDOFF_LIBS) $(LANE_METAL)/$(DESIGN_NAME)_slow.lib,$(PNC_SDC))
	$(call handoff_views,$(HANDOFF)/speed/lane,$(DESIGN_NAME),$(LANE_1125)/final/$(DESIGN_NAME).gds,$(LANE_1125)/$(DESIGN_NAME).lef,$(LANE_1125)/$(DESIGN_NAME),$(LANE_1125)/final/$(DESIGN_NAME).v,$(LANE_1125)/final/$(DESIGN_NAME).spef)
	$(call handoff_sdc,$(HANDOFF)/speed/lane,$(DESIGN_NAME),$(LANE_1125)/final/$(DESIGN_NAME).def,$(ADDITIONAL_LEFS),$(LANE_HANDOFF_LIBS),constraints/lane_1125_func.sdc)
	$(call handoff_views,$(HANDOFF)/speed/pnc,$(PNC_DESIGN_NAME),$(PNC_1125)/final/$(PNC_DESIGN_NAME).gds,$(PNC_1125)/$(PNC_DESIGN_NAME).lef,$(PNC_1125)/$(PNC_DESIGN_NAME),$(PNC_1125)/final/$(PNC_DESIGN_NAME).v,$(PNC_1125)/final/$(PNC_DESIGN_NAME).spef)
	$(call handoff_sdc,$(HANDOFF)/speed/pnc,$(PNC_DESIGN_NAME),$(PNC_1125)/final/$(PNC_DESIGN_NAME).def,$(ADDITIONAL_LEFS) $(PNC_MACRO_LEF) $(LANE_1125)/$(DESIGN_NAME).lef,$(PNC_HANDOFF_LIBS) $(LANE_1125)/$(DESIGN_NAME)_slow.lib,constraints/pnc_1125_func.sdc)
	$(call handoff_views,$(HANDOFF)/area/lane,$(DESIGN_NAME),$(LANE_AREA)/final/$(DESIGN_NAME).gds,$(LANE_AREA)/$(DESIGN_NAME).lef,$(LANE_AREA)/$(DESIGN_NAME),$(LANE_AREA)/final/$(DESIGN_NAME).v,$(LANE_AREA)/final/$(DESIGN_NAME).spef)
	$(call handoff_sdc,$(HANDOFF)/area/lane,$(DESIGN_NAME),$(LANE_AREA)/final/$(DESIGN_NAME).def,$(ADDITIONAL_LEFS),$(LANE_HANDOFF_LIBS),$(LANE_SDC))
	$(call handoff_views,$(HANDOFF)/area/pnc,$(PNC_DESIGN_NAME),$(PNC_AREA)/final/$(PNC_DESIGN_NAME).gds,$(PNC_AREA)/$(PNC_DESIGN_NAME).lef,$(PNC_AREA)/$(PNC_DESIGN_NAME),$(PNC_AREA)/final/$(PNC_DESIGN_NAME).v,$(PNC_AREA)/final/$(PNC_DESIGN_NAME).spef)
	$(call handoff_sdc,$(HANDOFF)/area/pnc,$(PNC_DESIGN_NAME),$(PNC_AREA)/final/$(PNC_DESIGN_NAME).def,$(ADDITIONAL_LEFS) $(PNC_MACRO_LEF) $(LANE_AREA)/$(DESIGN_NAME).lef,$(PNC_HANDOFF_LIBS) $(LANE_AREA)/$(DESIGN_NAME)_slow.lib,$(PNC_SDC))
	@! grep -l 'signoff\|at_mean_arrival' $(HANDOFF)/*/*/*.sdc
	@echo "handoff: views in $(HANDOFF)"
	@ls $(HANDOFF)/*/*
