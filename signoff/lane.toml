# Lane sign-off
include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth/pnc_lane.v"
def = "build/lane/final/pnc_lane.def"
gds = "build/lane/final/pnc_lane.gds"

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

# Workload power at least 8% below release 1.0's 87.9 mW
[[goal]]
figure = "power_mw"
max = 80.8

# Clock gate test enable taken off scan_en, in the build's own copy of the netlist
[[fault]]
name = "scan_enable_off"
build = "python3 tests/faults/scan_enable_off.py build/lane/final/pnc_lane.v build/lane/final/pnc_lane.v"
command = "make lane-scan-check LANE_TEST_NETLIST=build/lane/final/pnc_lane.v NETLIST_CHECKS=build/faults"
says = "clock gates with SE off scan_en"
needs = ["build/lane/final/pnc_lane.v"]

# Spare flip-flop taken off its tie cell, in the build's own copy of the netlist
[[fault]]
name = "spare_in_use"
build = "python3 tests/faults/spare_in_use.py build/lane/final/pnc_lane.v build/lane/final/pnc_lane.v"
command = "make lane-scan-check LANE_TEST_NETLIST=build/lane/final/pnc_lane.v NETLIST_CHECKS=build/faults"
says = "spare pins off their tie cells"
needs = ["build/lane/final/pnc_lane.v"]
