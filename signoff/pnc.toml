# Top level sign-off
include = "signoff/pnc.limits.toml"
design = "design.json"

[files]
synth = "build/pnc/synth/pnc_top.v"
def = "build/pnc/final/pnc_top.def"
gds = "build/pnc/final/pnc_top.gds"

# Lanes
[[macro]]
name = "pnc_lane"
lef = "build/lane/pnc_lane.lef"
gds = "build/lane/final/pnc_lane.gds"
lib = { slow = "build/lane/pnc_lane_slow.lib", typical = "build/lane/pnc_lane_typical.lib", fast = "build/lane/pnc_lane_fast.lib" }

# SRAMs of the reorder buffer, and those inside the lanes
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pnc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnc_shift.sdc"]

# Ingress and egress in shift mode, at their functional budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.470]

# Scan chain 19 on reg_clk, at the register port's budget
[[timing.port]]
name = "scan_in[19]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[19]"
output_ns = [0.0, 4.0]

# Other scan ports on clk, at the budgets of the clk ports
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.470]

# Clock drivers, from the clock generator beside the southwest corner
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "reg_clk"
driver = "BUFx4_ASAP7_75t_R"

# Drivers and loads of every other port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Register addresses are byte addresses of 32-bit words
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "every register is a 32-bit word, so the two low byte-address bits select nothing and are ignored (interface description, Register port)"

# Longest bound: one clk period on a functional crossing or an asynchronous input, and one shift period on
# scan_en, which is a crossing in shift mode for the registers of the clock that it is not launched by
[timing]
max_delay_ns = 10.0

# Register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_level"]
reason = "request level, set and cleared on reg_clk, two-stage synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack_level"]
reason = "acknowledge level, set and cleared on clk, two-stage synchronizer into reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["control_rst_n"]
reason = "clk domain reset level, two-stage synchronizer into reg_clk, for the sticky CLK_RESET bit and to hold off requests"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.write", "u_bridge.word", "u_bridge.write_data"]
reason = "held on reg_clk from the start of a request until it completes, and read on clk only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_hold"]
reason = "held on clk after the access, and taken on reg_clk only when the synchronized acknowledge arrives"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted without a clock, released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "asserted without a clock, released through the reg_clk reset synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after the first global placement"

# Workload power at least 8% below release 1.0's 459.4 mW
[[goal]]
figure = "power_mw"
max = 422.6

# Register writes after the FIRST beat of an allocation that waits, which the main bench cannot send
[[extra_bench]]
top = "timed_write_tb"
files = ["tests/timed_writes/timed_write_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+mode=late +case=busy_ici +cases=tests/cases/late_writes/", "+mode=late +case=busy_seed +cases=tests/cases/late_writes/", "+mode=late +case=full_ici +cases=tests/cases/late_writes/", "+mode=late +case=full_seed +cases=tests/cases/late_writes/", "+mode=gaps +case=lane_taps_high +cases=tests/cases/lane_taps/", "+mode=gaps +case=lane_taps_low +cases=tests/cases/lane_taps/"]

# SRAM clock pin beyond the insertion cap, in the build's own copy of the arrivals
[[fault]]
name = "late_sram_clock"
build = "python3 tests/faults/late_sram_clock.py build/pnc/final/clock_arrivals_slow.tsv build/pnc/final/clock_arrivals_slow.tsv"
command = "python3 scripts/clock_report.py --max-insertion 595 --max-skew 100 --corner slow build/pnc/final/clock_arrivals_slow.tsv build/lane/abstract/slow/clock_arrivals.tsv --corner fast build/pnc/final/clock_arrivals_fast.tsv build/lane/abstract/fast/clock_arrivals.tsv"
says = "clock report: FAIL, slow: insertion 615.0 ps over 595 ps"

# Spare flip-flop with a clock arrival, in the build's own copy of the lane's arrivals
[[fault]]
name = "clocked_spare"
build = "python3 tests/faults/clocked_spare.py build/lane/abstract/slow/clock_arrivals.tsv build/lane/abstract/slow/clock_arrivals.tsv"
command = "python3 scripts/clock_report.py --max-insertion 595 --max-skew 100 --corner slow build/pnc/final/clock_arrivals_slow.tsv build/lane/abstract/slow/clock_arrivals.tsv --corner fast build/pnc/final/clock_arrivals_fast.tsv build/lane/abstract/fast/clock_arrivals.tsv"
says = "has a clock arrival"
needs = ["build/lane/abstract/slow/clock_arrivals.tsv"]
