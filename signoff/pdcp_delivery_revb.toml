# Revision B: revision A with ECO a in the lane and ECO b in delivery, built from
# the patched copy under build/revb
include = "signoff/pdcp_delivery_revb.limits.toml"
design = "designs/pdcp_delivery_revb.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pdcp_delivery_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdcp_delivery_shift.sdc"]

# Partition port budgets, 60% of the period outside delivery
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
reason = "asserted asynchronously and released through delivery's reset synchronizer"

# Fields that the interface fixes
[[allow]]
what = "unread_input"
names = ["rel0_data[108]", "rel0_data[109]", "rel1_data[108]", "rel1_data[109]",
  "rel2_data[108]", "rel2_data[109]", "rel3_data[108]", "rel3_data[109]"]
reason = "bearer[1:0] of a release word is the number of the lane that sends it, which delivery takes from the port"

[[allow]]
what = "constant_output"
names = [
  "egr0_data[119]", "egr0_data[107]", "egr0_data[106]", "egr0_data[105]", "egr0_data[104]", "egr0_data[103]",
  "egr0_data[102]", "egr0_data[101]", "egr0_data[100]", "egr0_data[99]", "egr0_data[98]", "egr0_data[97]",
  "egr0_data[96]", "egr0_data[63]", "egr0_data[62]", "egr0_data[61]", "egr0_data[60]", "egr0_data[59]",
  "egr0_data[58]", "egr0_data[57]", "egr0_data[56]", "egr0_data[55]", "egr0_data[54]", "egr0_data[53]",
  "egr0_data[52]", "egr0_data[51]", "egr0_data[50]", "egr0_data[49]", "egr0_data[48]", "egr0_data[47]",
  "egr0_data[46]", "egr0_data[45]", "egr0_data[44]", "egr0_data[43]", "egr0_data[42]", "egr0_data[41]",
  "egr0_data[40]", "egr0_data[39]", "egr0_data[38]", "egr0_data[37]", "egr0_data[36]", "egr0_data[35]",
  "egr0_data[34]", "egr0_data[33]", "egr0_data[32]",
  "egr1_data[119]", "egr1_data[107]", "egr1_data[106]", "egr1_data[105]", "egr1_data[104]", "egr1_data[103]",
  "egr1_data[102]", "egr1_data[101]", "egr1_data[100]", "egr1_data[99]", "egr1_data[98]", "egr1_data[97]",
  "egr1_data[96]", "egr1_data[63]", "egr1_data[62]", "egr1_data[61]", "egr1_data[60]", "egr1_data[59]",
  "egr1_data[58]", "egr1_data[57]", "egr1_data[56]", "egr1_data[55]", "egr1_data[54]", "egr1_data[53]",
  "egr1_data[52]", "egr1_data[51]", "egr1_data[50]", "egr1_data[49]", "egr1_data[48]", "egr1_data[47]",
  "egr1_data[46]", "egr1_data[45]", "egr1_data[44]", "egr1_data[43]", "egr1_data[42]", "egr1_data[41]",
  "egr1_data[40]", "egr1_data[39]", "egr1_data[38]", "egr1_data[37]", "egr1_data[36]", "egr1_data[35]",
  "egr1_data[34]", "egr1_data[33]", "egr1_data[32]"
]
reason = "an egress word has no data_hi or reg field, and bit 119 is reserved, so the interface sets them to zero"

# SRAM macros of the kit, with our simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# The lanes' SRAMs, which the top's bench simulates around delivery
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"


# Revision B's layout: revision A's routed partition after ECO b
[files]
synth = "build/revb/pdcp_delivery/synth/pdcp_delivery.v"
def = "build/revb/pdcp_delivery/pdcp_delivery.def"
gds = "build/revb/pdcp_delivery/pdcp_delivery.gds"

# The ECO starts from revision A's routed database and keeps its boundary
[frozen]
start = "build/pdcp_delivery/route/pdcp_delivery.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_exception.beyond_count*", "u_exception.beyond_seen*"]
reason = "an ECO after netlist freeze keeps the partition's boundary, so that chip integration places revision B without reopening it, and the clock buffers stay. ECO b's nine new flip-flops are the only new sinks, each on an existing leaf buffer of the tree"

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
committed = "handoff/revb/pdcp_delivery/pdcp_delivery.lef"
built = "build/handoff/revb/pdcp_delivery/pdcp_delivery.lef"

[[rebuilt]]
committed = "handoff/revb/pdcp_delivery/pdcp_delivery_pins.txt"
built = "build/handoff/revb/pdcp_delivery/pdcp_delivery_pins.txt"
