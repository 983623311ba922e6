include = "signoff/pdcp_top.limits.toml"
design = "designs/pdcp_top.json"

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
[[crossing]]
scheme = "reset"
from = ["rst_n", "tb_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in every level"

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

# Hardened partitions, with the views that their routed layouts write
[[macro]]
name = "pdcp_lane"
lef = "build/pdcp_lane/views/pdcp_lane.lef"
gds = "build/pdcp_lane/views/pdcp_lane.gds"
lib = { slow = "build/pdcp_lane/views/pdcp_lane_slow.lib", typical = "build/pdcp_lane/views/pdcp_lane_typical.lib", fast = "build/pdcp_lane/views/pdcp_lane_fast.lib" }

[[macro]]
name = "pdcp_delivery"
lef = "build/pdcp_delivery/views/pdcp_delivery.lef"
gds = "build/pdcp_delivery/views/pdcp_delivery.gds"
lib = { slow = "build/pdcp_delivery/views/pdcp_delivery_slow.lib", typical = "build/pdcp_delivery/views/pdcp_delivery_typical.lib", fast = "build/pdcp_delivery/views/pdcp_delivery_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[files]
synth = "build/pdcp_top/synth/pdcp_top.v"
def = "build/pdcp_top/route/pdcp_top.def"
gds = "build/pdcp_top/orfs/results/asap7/pdcp_top/base/6_final.gds"
