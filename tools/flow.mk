# Tools of the flow

comma := ,
empty :=
space := $(empty) $(empty)

SYNTH     := gatesyn
LAYOUT    := laypnr
EQUIV     := eqcheck

SYNTH_SCRIPT  := tools/synth.tcl

# The constraints source the sign-off helper, which synthesis reads only from folders it is given
export SYNTH_SDC_READ_DIR := /opt/signoff

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
PNR_VERSION   := $(shell $(LAYOUT) --version 2>/dev/null | head -n 1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -n 1)

# Synthesis into folder $(1)
define run_synthesis
	@mkdir -p $(1)
	SYNTH_DIR=$(1) $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(1)/synth.log | awk '/^synthesis:|FLOW-040|^cells|^worst slack/ {print; fflush()}'
endef

# laypnr's tree builder spends skew on timing unless -max_skew bounds it
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW)

# Flat timing of both levels from their netlists and parasitics, in the layout tool, which
# takes half a minute where OpenSTA alone takes several
FLAT_TIMING = $(LAYOUT) -exit -no_splash -threads $(NUM_CORES)
export FLAT_TIMING_SETUP := tools/flat_timing_setup.tcl

# The lane's layout stages read the same setting
export LAYOUT_TIMING_SETUP := tools/layout_timing_setup.tcl

# Layout script $(1) into folder $(2), from the previous stage's result $(3)
define run_layout
	@mkdir -p $(2)
	RESULTS_DIR=$(2) INPUT_DESIGN=$(3) $(LAYOUT) -exit -no_splash -threads $(NUM_CORES) $(1) 2>&1 \
	  | tee $(2)/$(notdir $(basename $(1))).log | awk '/^[a-z_ ]+: |ERROR|^Error/ {print; fflush()}'
endef

# Equivalence of the placed lane with the RTL, in functional mode
# The checker refuses paths through links and inputs in its own folder, so it runs in
# the real folder with its inputs one folder below. The scan outputs come off both sides.
# The RTL leaves some values open (reads past the end of an array), so an x of the
# reference may take any value (golden_x: dont_care), as in the RTL's own semantics.
# The lane has one clock and synchronous resets, so the glitch rule is off. rst_n passes
# two registers at the lane's edge before it resets the logic, and the job holds it for
# eight clocks. A pass takes about a minute; a difference ends the job once the
# fifteen-minute budget for its diagnosis runs out.
LANE_EQUIV_JOB    := tools/lane_eqcheck.yaml
LANE_EQUIV_INPUTS := $(LANE)/place/$(DESIGN_NAME).v $(LANE)/synth/$(DESIGN_NAME).v $(LANE_VERILOG_FILES) \
                     $(LANE_EQUIV_JOB) scripts/remove_ports.py

$(LANE)/equivalence/inputs.sha256: $(LANE)/place/$(DESIGN_NAME).odb FORCE
	@python3 scripts/input_hash.py $@ $(LANE_EQUIV_INPUTS) --text "$(SYNTH_VERSION)" --text "$(EQUIV_VERSION)" --text "$(LIB_FILES)"

$(LANE)/equivalence/result.txt: $(LANE)/equivalence/inputs.sha256
	@echo "lane-eqcheck: proving the placed netlist of $(DESIGN_NAME) equal to the RTL"
	@rm -rf $(@D)/job $@
	@mkdir -p $(@D)/job/inputs
	$(SYNTH) ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out \
	  -o $(@D)/job/inputs/reference.v $(LANE_VERILOG_FILES) > $(@D)/reference.log 2>&1 || { tail -n 20 $(@D)/reference.log; exit 1; }
	python3 scripts/remove_ports.py $(LANE)/place/$(DESIGN_NAME).v $(@D)/job/inputs/netlist.v --port scan_out
	cp -r $(LANE)/synth/stages $(@D)/job/inputs/stages
	sed -e 's|DESIGN_NAME|$(DESIGN_NAME)|' -e 's|NUM_CORES|$(NUM_CORES)|' \
	  -e "s|LIBERTY_FILES|$(subst $(space),$(comma)$(space),$(strip $(LIB_FILES)))|" $(LANE_EQUIV_JOB) > $(@D)/job/job.yaml
	cd $$(realpath $(@D)/job) && $(EQUIV) --config job.yaml 2>&1 | tee ../eqcheck.log | awk '/search is at work|Verdict/ {print; fflush()}'
	@echo "equivalent: $(LANE)/place/$(DESIGN_NAME).v" > $@

# Equivalence of the ECO lane's final netlist with the patched RTL, as for the placed lane above
LANE_ECO_EQUIV_INPUTS  = $(BUILD)/lane_eco/final/$(DESIGN_NAME).v $(BUILD)/lane_eco/synth/$(DESIGN_NAME).v \
                         $(LANE_ECO_VERILOG_FILES) $(LANE_EQUIV_JOB) scripts/remove_ports.py

.PHONY: lane-eco-equivalence
lane-eco-equivalence: $(BUILD)/lane_eco/equivalence/result.txt

$(BUILD)/lane_eco/equivalence/inputs.sha256: $(BUILD)/lane_eco/final/$(DESIGN_NAME).gds FORCE
	@python3 scripts/input_hash.py $@ $(LANE_ECO_EQUIV_INPUTS) --text "$(SYNTH_VERSION)" --text "$(EQUIV_VERSION)" --text "$(LIB_FILES)"

$(BUILD)/lane_eco/equivalence/result.txt: $(BUILD)/lane_eco/equivalence/inputs.sha256
	@echo "lane-eco-eqcheck: proving the final ECO netlist of $(DESIGN_NAME) equal to the patched RTL"
	@rm -rf $(@D)/job $@
	@mkdir -p $(@D)/job/inputs
	$(SYNTH) ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out \
	  -o $(@D)/job/inputs/reference.v $(LANE_ECO_VERILOG_FILES) > $(@D)/reference.log 2>&1 || { tail -n 20 $(@D)/reference.log; exit 1; }
	python3 scripts/remove_ports.py $(BUILD)/lane_eco/final/$(DESIGN_NAME).v $(@D)/job/inputs/netlist.v --port scan_out
	cp -r $(BUILD)/lane_eco/synth/stages $(@D)/job/inputs/stages
	sed -e 's|DESIGN_NAME|$(DESIGN_NAME)|' -e 's|NUM_CORES|$(NUM_CORES)|' \
	  -e "s|LIBERTY_FILES|$(subst $(space),$(comma)$(space),$(strip $(LIB_FILES)))|" $(LANE_EQUIV_JOB) > $(@D)/job/job.yaml
	cd $$(realpath $(@D)/job) && $(EQUIV) --config job.yaml 2>&1 | tee ../eqcheck.log | awk '/search is at work|Verdict/ {print; fflush()}'
	@echo "equivalent: $(BUILD)/lane_eco/final/$(DESIGN_NAME).v" > $@

# Equivalence of the metal ECO lane's final netlist with the twice-patched RTL, as for the ECO lane
LANE_METAL_EQUIV_INPUTS = $(BUILD)/lane_metal/final/$(DESIGN_NAME).v $(BUILD)/lane_metal/synth/$(DESIGN_NAME).v \
                          $(LANE_METAL_VERILOG_FILES) $(LANE_EQUIV_JOB) scripts/remove_ports.py

.PHONY: lane-metal-equivalence
lane-metal-equivalence: $(BUILD)/lane_metal/equivalence/result.txt

$(BUILD)/lane_metal/equivalence/inputs.sha256: $(BUILD)/lane_metal/final/$(DESIGN_NAME).gds FORCE
	@python3 scripts/input_hash.py $@ $(LANE_METAL_EQUIV_INPUTS) --text "$(SYNTH_VERSION)" --text "$(EQUIV_VERSION)" --text "$(LIB_FILES)"

$(BUILD)/lane_metal/equivalence/result.txt: $(BUILD)/lane_metal/equivalence/inputs.sha256
	@echo "lane-metal-eqcheck: proving the final metal ECO netlist of $(DESIGN_NAME) equal to the twice-patched RTL"
	@rm -rf $(@D)/job $@
	@mkdir -p $(@D)/job/inputs
	$(SYNTH) ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out \
	  -o $(@D)/job/inputs/reference.v $(LANE_METAL_VERILOG_FILES) > $(@D)/reference.log 2>&1 || { tail -n 20 $(@D)/reference.log; exit 1; }
	python3 scripts/remove_ports.py $(BUILD)/lane_metal/final/$(DESIGN_NAME).v $(@D)/job/inputs/netlist.v --port scan_out
	cp -r $(BUILD)/lane_metal/synth/stages $(@D)/job/inputs/stages
	sed -e 's|DESIGN_NAME|$(DESIGN_NAME)|' -e 's|NUM_CORES|$(NUM_CORES)|' \
	  -e "s|LIBERTY_FILES|$(subst $(space),$(comma)$(space),$(strip $(LIB_FILES)))|" $(LANE_EQUIV_JOB) > $(@D)/job/job.yaml
	cd $$(realpath $(@D)/job) && $(EQUIV) --config job.yaml 2>&1 | tee ../eqcheck.log | awk '/search is at work|Verdict/ {print; fflush()}'
	@echo "equivalent: $(BUILD)/lane_metal/final/$(DESIGN_NAME).v" > $@

# Equivalence of the area lane's final netlist with the production RTL, as for the metal ECO lane
LANE_AREA_EQUIV_INPUTS = $(BUILD)/lane_area/final/$(DESIGN_NAME).v $(BUILD)/lane_area/synth/$(DESIGN_NAME).v \
                         $(LANE_METAL_VERILOG_FILES) $(LANE_EQUIV_JOB) scripts/remove_ports.py

.PHONY: lane-area-final-equivalence
lane-area-final-equivalence: $(BUILD)/lane_area/final_equivalence/result.txt

$(BUILD)/lane_area/final_equivalence/inputs.sha256: $(BUILD)/lane_area/final/$(DESIGN_NAME).gds FORCE
	@python3 scripts/input_hash.py $@ $(LANE_AREA_EQUIV_INPUTS) --text "$(SYNTH_VERSION)" --text "$(EQUIV_VERSION)" --text "$(LIB_FILES)"

$(BUILD)/lane_area/final_equivalence/result.txt: $(BUILD)/lane_area/final_equivalence/inputs.sha256
	@echo "lane-area-eqcheck: proving the final area lane netlist of $(DESIGN_NAME) equal to the production RTL"
	@rm -rf $(@D)/job $@
	@mkdir -p $(@D)/job/inputs
	$(SYNTH) ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out \
	  -o $(@D)/job/inputs/reference.v $(LANE_METAL_VERILOG_FILES) > $(@D)/reference.log 2>&1 || { tail -n 20 $(@D)/reference.log; exit 1; }
	python3 scripts/remove_ports.py $(BUILD)/lane_area/final/$(DESIGN_NAME).v $(@D)/job/inputs/netlist.v --port scan_out
	cp -r $(BUILD)/lane_area/synth/stages $(@D)/job/inputs/stages
	sed -e 's|DESIGN_NAME|$(DESIGN_NAME)|' -e 's|NUM_CORES|$(NUM_CORES)|' \
	  -e "s|LIBERTY_FILES|$(subst $(space),$(comma)$(space),$(strip $(LIB_FILES)))|" $(LANE_EQUIV_JOB) > $(@D)/job/job.yaml
	cd $$(realpath $(@D)/job) && $(EQUIV) --config job.yaml 2>&1 | tee ../eqcheck.log | awk '/search is at work|Verdict/ {print; fflush()}'
	@echo "equivalent: $(BUILD)/lane_area/final/$(DESIGN_NAME).v" > $@

# Setup slack of the final lane in the layout tool with and without joint inputs, against the sign-off timer's run
.PHONY: lane-joint-inputs
lane-joint-inputs: $(LANE)/final/$(DESIGN_NAME).gds
	@mkdir -p $(LANE)/joint_inputs
	COMPARE_CORNERS=flow/lane/corners.tcl COMPARE_SDC=$(SDC_FILE) \
	  COMPARE_DESIGN=$(LANE)/final/$(DESIGN_NAME).odb COMPARE_SPEF=$(LANE)/final/$(DESIGN_NAME).spef \
	  COMPARE_SIGNOFF_TSV=$(BUILD)/signoff/lane/timing/func/SS/sta.tsv COMPARE_OUT=$(LANE)/joint_inputs \
	  $(LAYOUT) -exit -no_splash -threads $(NUM_CORES) tools/joint_input_compare.tcl 2>&1 \
	  | tee $(LANE)/joint_inputs/joint_input_compare.log | grep --line-buffered -e '^joint inputs:' -e 'Error'

# The same comparison on the final top, with the lanes' slow views, against the top's sign-off timing
# tools/ is read before the top's targets, so the final top is not a prerequisite here: make pnc-final first.
.PHONY: pnc-joint-inputs
pnc-joint-inputs:
	@mkdir -p $(PNC)/joint_inputs
	COMPARE_CORNERS=flow/pnc/corners.tcl COMPARE_SDC=$(PNC_SDC) \
	  COMPARE_DESIGN=$(PNC)/final/$(PNC_DESIGN_NAME).odb COMPARE_SPEF=$(PNC)/final/$(PNC_DESIGN_NAME).spef \
	  COMPARE_SIGNOFF_TSV=$(PNC_JOINT_SIGNOFF_TSV) COMPARE_OUT=$(PNC)/joint_inputs \
	  $(LAYOUT) -exit -no_splash -threads $(NUM_CORES) tools/joint_input_compare.tcl 2>&1 \
	  | tee $(PNC)/joint_inputs/joint_input_compare.log | grep --line-buffered -e '^joint inputs:' -e 'Error'
PNC_JOINT_SIGNOFF_TSV ?= $(BUILD)/signoff/pnc/timing/func/SS/sta.tsv
