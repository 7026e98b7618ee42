# Top level: eight lane quads and the link control
include = "signoff/fsb_link.limits.toml"
name = "fsb_link"
design = "designs/fsb_link.json"
patience = 4

[files]
synth = "build/fsb_link/synth/fsb_link.v"

[[mode]]
name = "func"
sdc = ["constraints/fsb_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsb_link.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Shift keeps the functional budgets
[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Scan pins: no tester in func, half the period in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
