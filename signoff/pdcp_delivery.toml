include = "signoff/pdcp_delivery.limits.toml"
design = "designs/pdcp_delivery.json"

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

# SRAM macros of the kit, with our simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[files]
synth = "build/pdcp_delivery/synth/pdcp_delivery.v"
