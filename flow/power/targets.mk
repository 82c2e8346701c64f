# Workload power breakdown

POWER ?= $(BUILD)/power

POWER_MONITOR_FILES := tests/power/workload.f $(shell cat tests/power/workload.f)

.PHONY: power-monitor lane-power-breakdown pnc-power-breakdown
power-monitor: $(POWER)/monitor.log

# Run the workload test with the monitors bound into the RTL
# The simulator's exit status is kept beside the log, and the breakdown fails on a nonzero one.
$(POWER)/monitor.log: $(POWER_MONITOR_FILES)
	@mkdir -p $(@D)
	@echo "power-monitor: workload test with the SRAM monitors, log in $@"
	$(POWER_SIMULATE) -f tests/power/workload.f +test=workload +period_ns=0.941 > $@.partial 2>&1; \
	  echo $$? > $(@D)/monitor.status
	@grep -q '^BENCH PASS' $@.partial || { echo "power-monitor: no BENCH PASS in $@.partial"; exit 1; }
	@grep -q '^SRAM_MONITOR' $@.partial || { echo "power-monitor: no monitor lines in $@.partial"; exit 1; }
	@echo "power-monitor: simulator exit status $$(cat $(@D)/monitor.status), $$(grep -c '^ERROR' $@.partial) ERROR lines"
	mv $@.partial $@

POWER_BREAKDOWN = python3 scripts/power_breakdown.py --monitor $(POWER)/monitor.log \
                  --monitor-status $(POWER)/monitor.status --out $(POWER)

# Lane: the activity of the bench's first lane
lane-power-breakdown: $(POWER)/monitor.log
	$(POWER_BREAKDOWN) --level lane --signoff $(BUILD)/signoff/lane --netlist $(LANE)/final/$(DESIGN_NAME).v \
	  --limits signoff/lane.limits.toml --clock clk --monitor-scope pnc_tb.dut.u_lane0.u_sram_monitor

# Top: each lane counts with the power of the lane's own sign-off run
pnc-power-breakdown: $(POWER)/monitor.log
	$(POWER_BREAKDOWN) --level pnc --signoff $(BUILD)/signoff/pnc --netlist $(PNC)/final/$(PNC_DESIGN_NAME).v \
	  --limits signoff/pnc.limits.toml --clock clk --clock reg_clk \
	  --block-report $(DESIGN_NAME)=$(BUILD)/signoff/lane/report.json \
	  --monitor-scope pnc_tb.dut.u_reorder.u_sram_monitor

# SRAM late read check
SRAM_READ ?= $(BUILD)/checks/sram_read

.PHONY: sram-read-check

# Run the bench with every SRAM's held word scrambled after an edge without an access
# A reader that takes read data later than one edge after its access then fails the bench.
sram-read-check:
	SRAM_READ_SIMULATE="$(SRAM_READ_SIMULATE)" tests/checkers/run_sram_read.sh $(abspath $(SRAM_READ))
