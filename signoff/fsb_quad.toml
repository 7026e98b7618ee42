# Lane-quad partition
include = "signoff/fsb_quad.limits.toml"
name = "fsb_quad"
design = "designs/fsb_quad.json"

# CI checks the placed DEF against the RTL with -D layout_def=...
[vars]
layout_def = "build/fsb_quad/results/asap7/fsb_quad/base/6_final.def"

[files]
synth = "build/fsb_quad/synth/fsb_quad.v"
def = "$layout_def"
gds = "build/fsb_quad/results/asap7/fsb_quad/base/6_final.gds"

# The ECO after routing starts from the router's database and may only add
# and resize cells
[frozen]
start = "build/fsb_quad/results/asap7/fsb_quad/base/5_4_eco_start.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO stage repairs what routing left without changing the function, the clock tree, the pins or the outline"

[[mode]]
name = "func"
sdc = ["constraints/fsb_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsb_quad.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Quad bench that watches the clock gate cells, for the mutant and coverage checks
[[extra_bench]]
top = "fsb_quad_internal_tb"
files = ["tb/fsb_tb_pkg.sv", "tb/fsb_quad_internal_tb.sv"]
inc = ["tb"]
plusargs = ["+test=gates", "+test=detection"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Partition port budgets, derived from the top's timing in the constraints document
[[timing.port]]
name = "phy_*"
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "link_rst_n"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "tx_*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "train_*"
input_ns = [0.0, 0.4]
output_ns = [-0.03, 0.4]

[[timing.port]]
name = "rx_*"
input_ns = [0.0, 0.4]
output_ns = [-0.03, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [-0.03, 0.55]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.55]
output_ns = [-0.03, 5.55]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Crossings between rx_clk and link_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray"]
reason = "the elastic FIFO's Gray-coded write pointer, two stages into link_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the link reset register, synchronized into rx_clk for the FIFO's write side"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_entry[*].word"]
to = ["g_lane[*].u_deskew.g_slot[*].word", "g_lane[*].u_deskew.g_slot[*].u_gate.u_cell.ENA",
      "g_lane[*].u_deskew.u_lane_gate.u_cell.ENA", "g_lane[*].u_deskew.zero_run"]
reason = "FIFO words, read only after the synchronized write pointer has passed them; the zero test of each lane's word that drives its slot and lane gates and its zero count reads the same word"
