# Top level: eight lane quads and the link control
include = "signoff/fsb_link.limits.toml"
name = "fsb_link"
design = "designs/fsb_link.json"
patience = 10

[files]
synth = "build/fsb_link/synth/fsb_link.v"
def = "build/fsb_link/results/asap7/fsb_link/base/6_final.def"
gds = "build/fsb_link/results/asap7/fsb_link/base/6_final.gds"

# The ECO after routing starts from the router's database and may only add
# and resize cells
[frozen]
start = "build/fsb_link/results/asap7/fsb_link/base/5_4_eco_start.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO stage repairs what routing left without changing the function, the clock tree, the pins or the outline"

[[mode]]
name = "func"
sdc = ["constraints/fsb_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsb_link.shift.sdc"]

# The routed quad by its views: LEF and timing from 6_final.odb and its SPEF,
# one corner a session
[[macro]]
name = "fsb_quad"
lef = "build/fsb_quad/abstract/fsb_quad.lef"
gds = "build/fsb_quad/results/asap7/fsb_quad/base/6_final.gds"
lib = { slow = "build/fsb_quad/abstract/fsb_quad_slow.lib", typical = "build/fsb_quad/abstract/fsb_quad_typical.lib", fast = "build/fsb_quad/abstract/fsb_quad_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Internal bench: clock gates in reset and at idle, and receive stripe writes
[[extra_bench]]
top = "fsb_link_internal_tb"
files = ["tb/fsb_tb_pkg.sv", "tb/fsb_peer.sv", "tb/fsb_link_internal_tb.sv"]
plusargs = ["+test=resets", "+test=idle", "+test=fill"]
timescale = "1ns/1ps"

# APB inputs that the registers do not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
  "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
  "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
  "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
  "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "the widest writable register field is seven bits, in the low bits of the word"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes an access on PSEL in its idle state and ends it with its own PREADY, so the access phase follows from its state"

# Crossings of the top: the APB handshake and the resets. The rx_clk
# crossings are inside the quads.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.u_registers.ack", "link_reset_n"]
reason = "APB request into link_clk, its acknowledge and the link domain's reset state into apb_clk, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_index", "u_apb.request_write", "u_apb.request_data", "u_apb.u_registers.response_data", "u_apb.u_registers.response_error"]
reason = "APB payload and response, loaded while the request or acknowledge is low and read only after its synchronizer has seen it change"

[[crossing]]
scheme = "reset"
from = ["link_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only its two-stage reset synchronizer"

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

# Scan pins: a tenth of the period in func, half of it in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Supply: a bump array on the M9 straps, each rail on a 50 um grid and the
# two offset by half a pitch, VDD from (25, 25) um and VSS from (50, 50) um.
# Each bump is a 16 um pad, fed where it covers its rail's straps.
[power]
sources.VDD = [
  ["M9", 17.72, 19], ["M9", 17.72, 25], ["M9", 17.72, 31], ["M9", 28.52, 19], ["M9", 28.52, 25],
  ["M9", 28.52, 31], ["M9", 17.72, 69], ["M9", 17.72, 75], ["M9", 17.72, 81], ["M9", 28.52, 69],
  ["M9", 28.52, 75], ["M9", 28.52, 81], ["M9", 17.72, 119], ["M9", 17.72, 125], ["M9", 17.72, 131],
  ["M9", 28.52, 119], ["M9", 28.52, 125], ["M9", 28.52, 131], ["M9", 71.72, 19], ["M9", 71.72, 25],
  ["M9", 71.72, 31], ["M9", 82.52, 19], ["M9", 82.52, 25], ["M9", 82.52, 31], ["M9", 71.72, 69],
  ["M9", 71.72, 75], ["M9", 71.72, 81], ["M9", 82.52, 69], ["M9", 82.52, 75], ["M9", 82.52, 81],
  ["M9", 71.72, 119], ["M9", 71.72, 125], ["M9", 71.72, 131], ["M9", 82.52, 119], ["M9", 82.52, 125],
  ["M9", 82.52, 131], ["M9", 125.72, 19], ["M9", 125.72, 25], ["M9", 125.72, 31], ["M9", 125.72, 69],
  ["M9", 125.72, 75], ["M9", 125.72, 81], ["M9", 125.72, 119], ["M9", 125.72, 125],
  ["M9", 125.72, 131], ["M9", 168.92, 19], ["M9", 168.92, 25], ["M9", 168.92, 31],
  ["M9", 179.72, 19], ["M9", 179.72, 25], ["M9", 179.72, 31], ["M9", 168.92, 69], ["M9", 168.92, 75],
  ["M9", 168.92, 81], ["M9", 179.72, 69], ["M9", 179.72, 75], ["M9", 179.72, 81],
  ["M9", 168.92, 119], ["M9", 168.92, 125], ["M9", 168.92, 131], ["M9", 179.72, 119],
  ["M9", 179.72, 125], ["M9", 179.72, 131], ["M9", 222.92, 19], ["M9", 222.92, 25],
  ["M9", 222.92, 31], ["M9", 222.92, 69], ["M9", 222.92, 75], ["M9", 222.92, 81],
  ["M9", 222.92, 119], ["M9", 222.92, 125], ["M9", 222.92, 131], ["M9", 276.92, 19],
  ["M9", 276.92, 25], ["M9", 276.92, 31], ["M9", 276.92, 69], ["M9", 276.92, 75], ["M9", 276.92, 81],
  ["M9", 276.92, 119], ["M9", 276.92, 125], ["M9", 276.92, 131], ["M9", 320.12, 19],
  ["M9", 320.12, 25], ["M9", 320.12, 31], ["M9", 330.92, 19], ["M9", 330.92, 25], ["M9", 330.92, 31],
  ["M9", 320.12, 69], ["M9", 320.12, 75], ["M9", 320.12, 81], ["M9", 330.92, 69], ["M9", 330.92, 75],
  ["M9", 330.92, 81], ["M9", 320.12, 119], ["M9", 320.12, 125], ["M9", 320.12, 131],
  ["M9", 330.92, 119], ["M9", 330.92, 125], ["M9", 330.92, 131], ["M9", 374.12, 19],
  ["M9", 374.12, 25], ["M9", 374.12, 31], ["M9", 374.12, 69], ["M9", 374.12, 75], ["M9", 374.12, 81],
  ["M9", 374.12, 119], ["M9", 374.12, 125], ["M9", 374.12, 131], ["M9", 417.32, 19],
  ["M9", 417.32, 25], ["M9", 417.32, 31], ["M9", 428.12, 19], ["M9", 428.12, 25], ["M9", 428.12, 31],
  ["M9", 417.32, 69], ["M9", 417.32, 75], ["M9", 417.32, 81], ["M9", 428.12, 69], ["M9", 428.12, 75],
  ["M9", 428.12, 81], ["M9", 417.32, 119], ["M9", 417.32, 125], ["M9", 417.32, 131],
  ["M9", 428.12, 119], ["M9", 428.12, 125], ["M9", 428.12, 131], ["M9", 471.32, 19],
  ["M9", 471.32, 25], ["M9", 471.32, 31], ["M9", 471.32, 69], ["M9", 471.32, 75], ["M9", 471.32, 81],
  ["M9", 471.32, 119], ["M9", 471.32, 125], ["M9", 471.32, 131]
]
sources.VSS = [
  ["M9", 47.52, 44], ["M9", 47.52, 50], ["M9", 47.52, 56], ["M9", 47.52, 94], ["M9", 47.52, 100],
  ["M9", 47.52, 106], ["M9", 47.52, 144], ["M9", 47.52, 150], ["M9", 47.52, 156], ["M9", 101.52, 44],
  ["M9", 101.52, 50], ["M9", 101.52, 56], ["M9", 101.52, 94], ["M9", 101.52, 100],
  ["M9", 101.52, 106], ["M9", 101.52, 144], ["M9", 101.52, 150], ["M9", 101.52, 156],
  ["M9", 144.72, 44], ["M9", 144.72, 50], ["M9", 144.72, 56], ["M9", 155.52, 44], ["M9", 155.52, 50],
  ["M9", 155.52, 56], ["M9", 144.72, 94], ["M9", 144.72, 100], ["M9", 144.72, 106],
  ["M9", 155.52, 94], ["M9", 155.52, 100], ["M9", 155.52, 106], ["M9", 144.72, 144],
  ["M9", 144.72, 150], ["M9", 144.72, 156], ["M9", 155.52, 144], ["M9", 155.52, 150],
  ["M9", 155.52, 156], ["M9", 198.72, 44], ["M9", 198.72, 50], ["M9", 198.72, 56],
  ["M9", 198.72, 94], ["M9", 198.72, 100], ["M9", 198.72, 106], ["M9", 198.72, 144],
  ["M9", 198.72, 150], ["M9", 198.72, 156], ["M9", 252.72, 44], ["M9", 252.72, 50],
  ["M9", 252.72, 56], ["M9", 252.72, 94], ["M9", 252.72, 100], ["M9", 252.72, 106],
  ["M9", 252.72, 144], ["M9", 252.72, 150], ["M9", 252.72, 156], ["M9", 295.92, 44],
  ["M9", 295.92, 50], ["M9", 295.92, 56], ["M9", 306.72, 44], ["M9", 306.72, 50], ["M9", 306.72, 56],
  ["M9", 295.92, 94], ["M9", 295.92, 100], ["M9", 295.92, 106], ["M9", 306.72, 94],
  ["M9", 306.72, 100], ["M9", 306.72, 106], ["M9", 295.92, 144], ["M9", 295.92, 150],
  ["M9", 295.92, 156], ["M9", 306.72, 144], ["M9", 306.72, 150], ["M9", 306.72, 156],
  ["M9", 349.92, 44], ["M9", 349.92, 50], ["M9", 349.92, 56], ["M9", 349.92, 94],
  ["M9", 349.92, 100], ["M9", 349.92, 106], ["M9", 349.92, 144], ["M9", 349.92, 150],
  ["M9", 349.92, 156], ["M9", 393.12, 44], ["M9", 393.12, 50], ["M9", 393.12, 56],
  ["M9", 403.92, 44], ["M9", 403.92, 50], ["M9", 403.92, 56], ["M9", 393.12, 94],
  ["M9", 393.12, 100], ["M9", 393.12, 106], ["M9", 403.92, 94], ["M9", 403.92, 100],
  ["M9", 403.92, 106], ["M9", 393.12, 144], ["M9", 393.12, 150], ["M9", 393.12, 156],
  ["M9", 403.92, 144], ["M9", 403.92, 150], ["M9", 403.92, 156], ["M9", 447.12, 44],
  ["M9", 447.12, 50], ["M9", 447.12, 56], ["M9", 457.92, 44], ["M9", 457.92, 50], ["M9", 457.92, 56],
  ["M9", 447.12, 94], ["M9", 447.12, 100], ["M9", 447.12, 106], ["M9", 457.92, 94],
  ["M9", 457.92, 100], ["M9", 457.92, 106], ["M9", 447.12, 144], ["M9", 447.12, 150],
  ["M9", 447.12, 156], ["M9", 457.92, 144], ["M9", 457.92, 150], ["M9", 457.92, 156]
]
