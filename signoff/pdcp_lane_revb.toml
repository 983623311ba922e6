# Revision B: revision A with ECO a in the lane and ECO b in delivery, built from
# the patched copy under build/revb
include = "signoff/pdcp_lane_revb.limits.toml"
design = "designs/pdcp_lane_revb.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pdcp_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdcp_lane_shift.sdc"]

# Partition port budgets, 60% of the period outside the lane
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7056]
output_ns = [0.0, 0.7056]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the lane's reset synchronizer"

# Fields that the interface fixes
[[allow]]
what = "unread_input"
names = [
  "in_data[119]", "in_data[109]", "in_data[108]", "in_data[95]", "in_data[94]", "in_data[93]",
  "in_data[92]", "in_data[91]", "in_data[90]", "in_data[89]", "in_data[88]", "in_data[87]",
  "in_data[86]", "in_data[85]", "in_data[84]", "in_data[83]", "in_data[82]"
]
reason = "a descriptor's SN fills count[17:0] at most, bit 119 is reserved, and bearer[1:0] is the lane's own number, so the lane reads none of these bits"

# SRAM macros of the kit, with our simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# Lane bench, which drives the timer port as delivery can't
[[extra_bench]]
top = "pdcp_lane_tb"
files = ["build/revb/tb/pdcp_word_pkg.sv", "build/revb/tb/pdcp_lane_tb.sv"]
plusargs = ["+test=generations", "+test=gaps"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"


# Revision B's layout: revision A's routed partition after ECO a
[files]
synth = "build/revb/pdcp_lane/synth/pdcp_lane.v"
def = "build/revb/pdcp_lane/pdcp_lane.def"
gds = "build/revb/pdcp_lane/pdcp_lane.gds"

# The ECO starts from revision A's routed database and keeps its boundary
[frozen]
start = "build/pdcp_lane/route/pdcp_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "an ECO after netlist freeze keeps the partition's boundary, so that chip integration places revision B without reopening it, and the clock buffers stay. ECO a's repair may move cells of revision A within the budget of 500"

# Budgets of the ECO
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 500

# Hand-off views committed under handoff/, each equal to the one that make
# handoff builds from the routed layout of revision B
[[rebuilt]]
committed = "handoff/revb/pdcp_lane/pdcp_lane.lef"
built = "build/handoff/revb/pdcp_lane/pdcp_lane.lef"

[[rebuilt]]
committed = "handoff/revb/pdcp_lane/pdcp_lane_pins.txt"
built = "build/handoff/revb/pdcp_lane/pdcp_lane_pins.txt"
