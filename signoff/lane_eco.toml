# ECO lane sign-off
include = "signoff/lane.limits.toml"
design = "designs/lane_eco.json"

[files]
synth = "build/lane_eco/synth/pnc_lane.v"
def = "build/lane_eco/final/pnc_lane.def"
gds = "build/lane_eco/final/pnc_lane.gds"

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

# Against the frozen lane: every placement of the lane at the top takes the ECO lane unchanged
[frozen]
start = "build/lane/final/pnc_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO changes logic inside the lane and adds no register, so its ports, pin shapes and order, outline and clock tree stay as the top and the other carriers expect them"

# The ECO's own target: moved and removed cells within 3% of the frozen lane's 52,735 cell instances, fill and taps aside
[[goal]]
figure = "eco_moved_removed_pct"
value = "100.0 * (cells_moved + cells_removed) / 52735"
max = 3.0

# Workload power at least 8% below release 1.0's 87.9 mW
[[goal]]
figure = "power_mw"
max = 80.8
