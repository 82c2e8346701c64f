# Simulator of the netlist checks

SIMULATOR         := poppy
SIMULATOR_VERSION := $(shell $(SIMULATOR) --version 2>/dev/null | head -n 1)

# Four-state run of a netlist from X: the kit's cell models with their timing off,
# the reset harness as the top, the file list added by the script
FOUR_STATE_SIMULATE = $(SIMULATOR) sim -nospecify --threads $(NUM_CORES) --top reset_tb

# Workload run with the SRAM enable monitors bound in, four states, the bench as the top
POWER_SIMULATE = $(SIMULATOR) sim --timescale 1ns/1ps --top pnc_tb --seed 1

# Bench runs with the SRAM late read checker bound in, four states, the bench as the top
SRAM_READ_SIMULATE = $(SIMULATOR) sim --timescale 1ns/1ps --top pnc_tb --seed 1
