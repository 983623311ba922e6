include = "signoff/pdcp_top.limits.toml"
design = "designs/pdcp_top.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pdcp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdcp_top_shift.sdc"]

# Clock, reset and scan ports in functional mode, like the legs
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

# Hardened partitions
# Their lef, gds and Liberty views are added once the partitions' layouts
# write them.
[[macro]]
name = "pdcp_lane"

[[macro]]
name = "pdcp_delivery"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[files]
synth = "build/pdcp_top/synth/pdcp_top.v"
