# 1.125 GHz lane sign-off
include = "signoff/lane_1125.limits.toml"
design = "designs/lane_1125.json"

[files]
synth = "build/lane_1125/synth/pnc_lane.v"
def = "build/lane_1125/final/pnc_lane.def"
gds = "build/lane_1125/final/pnc_lane.gds"

# Bank and twiddle SRAMs
[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lane_1125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_1125_shift.sdc"]

# Clock driver
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# Port budgets, from the top's channel wiring: the top's share of the period on each side of a port
[[timing.port]]
name = "*"
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after the first global placement"

# Ingress marker bits that the lane does not need
[[allow]]
what = "unread_input"
names = ["in_data[48]", "in_data[49]", "in_data[50]", "in_data[53]", "in_data[54]", "in_data[63]"]
reason = "the top frames every allocation by count and sends a lane only the allocations it takes, so the lane reads neither FIRST, LAST, EOS, SLOT nor the reserved header bit (interface description, Lane ports)"


# Workload power: release 1.1's goal of 80.8 mW scaled with the clock to 1.125 GHz
[[goal]]
figure = "power_mw"
max = 85.5

# ICI_COEF writes timed against a 96-subcarrier header, which the main bench cannot send
# The lane stands in the top, as in the main bench, so the bench also takes the top's RTL
[[extra_bench]]
top = "timed_write_tb"
files = ["build/metal/rtl/top/*.sv", "tests/models/fakeram_256x128.sv", "tests/timed_writes/timed_write_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=ici_header +cases=tests/cases/metal/ +period_ns=0.888", "+case=ici_header +cases=tests/cases/metal/ +reg_phase_ns=0.5 +period_ns=0.888", "+case=ici_header +cases=tests/cases/metal/ +reg_phase_ns=7.7 +period_ns=0.888"]
