# Area revision lane sign-off, on the production design
include = "signoff/lane.limits.toml"
design = "designs/lane_metal.json"

[files]
synth = "build/lane_area/synth/pnc_lane.v"
def = "build/lane_area/final/pnc_lane.def"
gds = "build/lane_area/final/pnc_lane.gds"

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

# Egress marker bits that the lane sends as 0
# Synthesis removes their registers, which are only ever loaded with 0, so the outputs are tied.
[[allow]]
what = "constant_output"
names = ["out_data[50]", "out_data[53]", "out_data[54]"]
reason = "the lane sends every beat with EOS and SLOT as 0, and the top sets them in the egress word (interface description, Lane ports)"

# Outline 5% below the production lane's 21,066.7 um2
[[goal]]
figure = "die_area_um2"
max = 20000

# Workload power no higher than the production design's 76.23 mW (release 1.3)
[[goal]]
figure = "power_mw"
max = 76.2

# ICI_COEF writes timed against a 96-subcarrier header, which the main bench cannot send
# The lane stands in the top, as in the main bench, so the bench also takes the top's RTL
[[extra_bench]]
top = "timed_write_tb"
files = ["build/metal/rtl/top/*.sv", "tests/models/fakeram_256x128.sv", "tests/timed_writes/timed_write_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=ici_header +cases=tests/cases/metal/", "+case=ici_header +cases=tests/cases/metal/ +reg_phase_ns=0.5", "+case=ici_header +cases=tests/cases/metal/ +reg_phase_ns=7.7"]
