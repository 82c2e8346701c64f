# Metal ECO lane sign-off
include = "signoff/lane.limits.toml"
design = "designs/lane_metal.json"

[files]
synth = "build/lane_metal/synth/pnc_lane.v"
def = "build/lane_metal/final/pnc_lane.def"
gds = "build/lane_metal/final/pnc_lane.gds"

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
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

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

# Against the ECO lane's final layout: spares rewired in metal, nothing else
[frozen]
start = "build/lane_eco/final/pnc_lane.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "the small allocation change is made on spare cells by rewiring metal alone, so every cell, fill included, keeps its place and size, and the pins, outline and clock tree stay as the top and the other carriers expect them"

# Workload power at least 8% below release 1.0's 87.9 mW
[[goal]]
figure = "power_mw"
max = 80.8

# ICI_COEF writes timed against a 96-subcarrier header, which the main bench cannot send
# The lane stands in the top, as in the main bench, so the bench also takes the top's RTL
[[extra_bench]]
top = "timed_write_tb"
files = ["build/metal/rtl/top/*.sv", "tests/models/fakeram_256x128.sv", "tests/timed_writes/timed_write_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=ici_header +cases=tests/cases/metal/", "+case=ici_header +cases=tests/cases/metal/ +reg_phase_ns=0.5", "+case=ici_header +cases=tests/cases/metal/ +reg_phase_ns=7.7"]
