# Revision B: revision A with ECO a in the lane and ECO b in delivery, built from
# the patched copy under build/revb
include = "signoff/pdcp_top_revb.limits.toml"
design = "designs/pdcp_top_revb.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pdcp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdcp_top_shift.sdc"]

# Scan outputs in functional mode. Nothing reads them then, and a path from
# a lane's last flop crosses the die to the east edge; they keep a bound of
# 10% of the period outside so that they stay timed.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clock, reset and scan inputs in functional mode, like the legs
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Tester ports in scan shift, 40% of the period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Resets
# Each partition releases the core reset through a synchronizer of its own,
# inside its layout
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane0.rst_n", "u_lane1.rst_n", "u_lane2.rst_n", "u_lane3.rst_n", "u_delivery.rst_n"]
modes = ["func"]
reason = "each partition releases the core reset through its own reset synchronizer, whose chain lies inside the partition"

[[crossing]]
scheme = "reset"
from = ["rst_n", "tb_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in every level"

# Egress bits that delivery ties to zero
[[crossing]]
scheme = "static"
from = [
  "u_delivery.egr0_data[119]", "u_delivery.egr0_data[107]", "u_delivery.egr0_data[106]", "u_delivery.egr0_data[105]",
  "u_delivery.egr0_data[104]", "u_delivery.egr0_data[103]", "u_delivery.egr0_data[102]", "u_delivery.egr0_data[101]",
  "u_delivery.egr0_data[100]", "u_delivery.egr0_data[99]", "u_delivery.egr0_data[98]", "u_delivery.egr0_data[97]",
  "u_delivery.egr0_data[96]", "u_delivery.egr0_data[63]", "u_delivery.egr0_data[62]", "u_delivery.egr0_data[61]",
  "u_delivery.egr0_data[60]", "u_delivery.egr0_data[59]", "u_delivery.egr0_data[58]", "u_delivery.egr0_data[57]",
  "u_delivery.egr0_data[56]", "u_delivery.egr0_data[55]", "u_delivery.egr0_data[54]", "u_delivery.egr0_data[53]",
  "u_delivery.egr0_data[52]", "u_delivery.egr0_data[51]", "u_delivery.egr0_data[50]", "u_delivery.egr0_data[49]",
  "u_delivery.egr0_data[48]", "u_delivery.egr0_data[47]", "u_delivery.egr0_data[46]", "u_delivery.egr0_data[45]",
  "u_delivery.egr0_data[44]", "u_delivery.egr0_data[43]", "u_delivery.egr0_data[42]", "u_delivery.egr0_data[41]",
  "u_delivery.egr0_data[40]", "u_delivery.egr0_data[39]", "u_delivery.egr0_data[38]", "u_delivery.egr0_data[37]",
  "u_delivery.egr0_data[36]", "u_delivery.egr0_data[35]", "u_delivery.egr0_data[34]", "u_delivery.egr0_data[33]",
  "u_delivery.egr0_data[32]",
  "u_delivery.egr1_data[119]", "u_delivery.egr1_data[107]", "u_delivery.egr1_data[106]", "u_delivery.egr1_data[105]",
  "u_delivery.egr1_data[104]", "u_delivery.egr1_data[103]", "u_delivery.egr1_data[102]", "u_delivery.egr1_data[101]",
  "u_delivery.egr1_data[100]", "u_delivery.egr1_data[99]", "u_delivery.egr1_data[98]", "u_delivery.egr1_data[97]",
  "u_delivery.egr1_data[96]", "u_delivery.egr1_data[63]", "u_delivery.egr1_data[62]", "u_delivery.egr1_data[61]",
  "u_delivery.egr1_data[60]", "u_delivery.egr1_data[59]", "u_delivery.egr1_data[58]", "u_delivery.egr1_data[57]",
  "u_delivery.egr1_data[56]", "u_delivery.egr1_data[55]", "u_delivery.egr1_data[54]", "u_delivery.egr1_data[53]",
  "u_delivery.egr1_data[52]", "u_delivery.egr1_data[51]", "u_delivery.egr1_data[50]", "u_delivery.egr1_data[49]",
  "u_delivery.egr1_data[48]", "u_delivery.egr1_data[47]", "u_delivery.egr1_data[46]", "u_delivery.egr1_data[45]",
  "u_delivery.egr1_data[44]", "u_delivery.egr1_data[43]", "u_delivery.egr1_data[42]", "u_delivery.egr1_data[41]",
  "u_delivery.egr1_data[40]", "u_delivery.egr1_data[39]", "u_delivery.egr1_data[38]", "u_delivery.egr1_data[37]",
  "u_delivery.egr1_data[36]", "u_delivery.egr1_data[35]", "u_delivery.egr1_data[34]", "u_delivery.egr1_data[33]",
  "u_delivery.egr1_data[32]"
]
reason = "an egress word has no data_hi or reg field and bit 119 is reserved, so delivery ties these bits to zero and its timing view has no arc to them"

# Time-base tick
[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.pulse*"]
reason = "the microsecond pulse, a level one tb_clk cycle wide, is the only signal into the clk domain and passes pdcp_sync2"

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

# Hardened partitions, with revision B's views. Their LEFs equal revision
# A's, and each partition's passing run is its revision B run.
[[macro]]
name = "pdcp_lane"
lef = "build/revb/pdcp_lane/views/pdcp_lane.lef"
gds = "build/revb/pdcp_lane/pdcp_lane.gds"
lib = { slow = "build/revb/pdcp_lane/views/pdcp_lane_slow.lib", typical = "build/revb/pdcp_lane/views/pdcp_lane_typical.lib", fast = "build/revb/pdcp_lane/views/pdcp_lane_fast.lib" }
report = "build/signoff/pdcp_lane_revb/report.json"

[[macro]]
name = "pdcp_delivery"
lef = "build/revb/pdcp_delivery/views/pdcp_delivery.lef"
gds = "build/revb/pdcp_delivery/pdcp_delivery.gds"
lib = { slow = "build/revb/pdcp_delivery/views/pdcp_delivery_slow.lib", typical = "build/revb/pdcp_delivery/views/pdcp_delivery_typical.lib", fast = "build/revb/pdcp_delivery/views/pdcp_delivery_fast.lib" }
report = "build/signoff/pdcp_delivery_revb/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"


# Revision B's top: revision A's routed top read with revision B's partition
# abstracts and written as a layout of its own, streamed with revision B's
# partition layouts
[files]
synth = "build/pdcp_top/synth/pdcp_top.v"
def = "build/revb/pdcp_top/pdcp_top.def"
gds = "build/revb/pdcp_top/pdcp_top.gds"

# The top's own layout does not change from revision A
[frozen]
start = "build/pdcp_top/route/pdcp_top.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "revision B changes only the partitions, so the top keeps revision A's cells, connections, clock tree, placement, wires, pins and outline"

# Hand-off views committed under handoff/, each equal to the one that make
# handoff builds from the routed layout of revision B
[[rebuilt]]
committed = "handoff/revb/pdcp_top/pdcp_top.lef"
built = "build/handoff/revb/pdcp_top/pdcp_top.lef"

[[rebuilt]]
committed = "handoff/revb/pdcp_top/pdcp_top_pins.txt"
built = "build/handoff/revb/pdcp_top/pdcp_top_pins.txt"
