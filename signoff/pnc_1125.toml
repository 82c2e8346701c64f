# 1.125 GHz top sign-off, on the 1.125 GHz lane
include = "signoff/pnc_1125.limits.toml"
design = "designs/pnc_1125.json"

[files]
synth = "build/pnc_1125/synth/pnc_top.v"
def = "build/pnc_1125/final/pnc_top.def"
gds = "build/pnc_1125/final/pnc_top.gds"

# 1.125 GHz lanes
[[macro]]
name = "pnc_lane"
lef = "build/lane_1125/pnc_lane.lef"
gds = "build/lane_1125/final/pnc_lane.gds"
lib = { slow = "build/lane_1125/pnc_lane_slow.lib", typical = "build/lane_1125/pnc_lane_typical.lib", fast = "build/lane_1125/pnc_lane_fast.lib" }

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
sdc = ["constraints/pnc_1125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnc_1125_shift.sdc"]

# Ingress and egress in shift mode, at their functional budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.444]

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
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.444]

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

# Workload power: release 1.1's goal of 422.6 mW scaled with the clock to 1.125 GHz
[[goal]]
figure = "power_mw"
max = 447.4

# Register writes timed against a 96's header or a waiting allocation's FIRST beat, which the main bench cannot send
[[extra_bench]]
top = "timed_write_tb"
files = ["tests/timed_writes/timed_write_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=ici_header +cases=tests/cases/metal/ +period_ns=0.888", "+case=ici_header +cases=tests/cases/metal/ +reg_phase_ns=0.5 +period_ns=0.888", "+case=ici_header +cases=tests/cases/metal/ +reg_phase_ns=7.7 +period_ns=0.888", "+mode=late +case=busy_ici +cases=tests/cases/late_writes/metal/ +period_ns=0.888", "+mode=late +case=busy_seed +cases=tests/cases/late_writes/metal/ +period_ns=0.888", "+mode=late +case=full_ici +cases=tests/cases/late_writes/metal/ +period_ns=0.888", "+mode=late +case=full_seed +cases=tests/cases/late_writes/metal/ +period_ns=0.888", "+mode=gaps +case=lane_taps_high +cases=tests/cases/lane_taps/metal/ +period_ns=0.888", "+mode=gaps +case=lane_taps_low +cases=tests/cases/lane_taps/metal/ +period_ns=0.888"]
