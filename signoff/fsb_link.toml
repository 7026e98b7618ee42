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
reason = "APB payload and response, loaded only while the request or acknowledge is low, held through a link reset, and read only after its synchronizer has seen it change"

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

# Supply: an assumed bump array on the M9 straps. Bumps stand in columns
# 50 um apart, from x = 16.92 um, and each column holds VDD and VSS in turn
# every 25 um, from y = 16.8 um, the next column starting on the other rail.
# Each rail has one bump in 2,500 um2 and lies as far from every die edge as
# the other. Each bump is a 16 um pad, fed where it covers its rail's
# straps. The points are written by flow/fsb_link/bumps.tcl from the routed
# top.
[power]
sources.VDD = [
  ["M9", 12.42, 10.8], ["M9", 12.42, 16.8], ["M9", 12.42, 22.8], ["M9", 17.82, 10.8], ["M9", 17.82, 16.8],
  ["M9", 17.82, 22.8], ["M9", 23.22, 10.8], ["M9", 23.22, 16.8], ["M9", 23.22, 22.8], ["M9", 12.42, 60.8],
  ["M9", 12.42, 66.8], ["M9", 12.42, 72.8], ["M9", 17.82, 60.8], ["M9", 17.82, 66.8], ["M9", 17.82, 72.8],
  ["M9", 23.22, 60.8], ["M9", 23.22, 66.8], ["M9", 23.22, 72.8], ["M9", 12.42, 110.8], ["M9", 12.42, 116.8],
  ["M9", 12.42, 122.8], ["M9", 17.82, 110.8], ["M9", 17.82, 116.8], ["M9", 17.82, 122.8], ["M9", 23.22, 110.8],
  ["M9", 23.22, 116.8], ["M9", 23.22, 122.8], ["M9", 12.42, 160.8], ["M9", 12.42, 166.8], ["M9", 12.42, 172.8],
  ["M9", 17.82, 160.8], ["M9", 17.82, 166.8], ["M9", 17.82, 172.8], ["M9", 23.22, 160.8], ["M9", 23.22, 166.8],
  ["M9", 23.22, 172.8], ["M9", 61.02, 35.8], ["M9", 61.02, 41.8], ["M9", 61.02, 47.8], ["M9", 66.42, 35.8],
  ["M9", 66.42, 41.8], ["M9", 66.42, 47.8], ["M9", 71.82, 35.8], ["M9", 71.82, 41.8], ["M9", 71.82, 47.8],
  ["M9", 61.02, 85.8], ["M9", 61.02, 91.8], ["M9", 61.02, 97.8], ["M9", 66.42, 85.8], ["M9", 66.42, 91.8],
  ["M9", 66.42, 97.8], ["M9", 71.82, 85.8], ["M9", 71.82, 91.8], ["M9", 71.82, 97.8], ["M9", 61.02, 135.8],
  ["M9", 61.02, 141.8], ["M9", 61.02, 147.8], ["M9", 66.42, 135.8], ["M9", 66.42, 141.8], ["M9", 66.42, 147.8],
  ["M9", 71.82, 135.8], ["M9", 71.82, 141.8], ["M9", 71.82, 147.8], ["M9", 115.02, 10.8], ["M9", 115.02, 16.8],
  ["M9", 115.02, 22.8], ["M9", 120.42, 10.8], ["M9", 120.42, 16.8], ["M9", 120.42, 22.8], ["M9", 115.02, 60.8],
  ["M9", 115.02, 66.8], ["M9", 115.02, 72.8], ["M9", 120.42, 60.8], ["M9", 120.42, 66.8], ["M9", 120.42, 72.8],
  ["M9", 115.02, 110.8], ["M9", 115.02, 116.8], ["M9", 115.02, 122.8], ["M9", 120.42, 110.8], ["M9", 120.42, 116.8],
  ["M9", 120.42, 122.8], ["M9", 115.02, 160.8], ["M9", 115.02, 166.8], ["M9", 115.02, 172.8], ["M9", 120.42, 160.8],
  ["M9", 120.42, 166.8], ["M9", 120.42, 172.8], ["M9", 163.62, 35.8], ["M9", 163.62, 41.8], ["M9", 163.62, 47.8],
  ["M9", 169.02, 35.8], ["M9", 169.02, 41.8], ["M9", 169.02, 47.8], ["M9", 163.62, 85.8], ["M9", 163.62, 91.8],
  ["M9", 163.62, 97.8], ["M9", 169.02, 85.8], ["M9", 169.02, 91.8], ["M9", 169.02, 97.8], ["M9", 163.62, 135.8],
  ["M9", 163.62, 141.8], ["M9", 163.62, 147.8], ["M9", 169.02, 135.8], ["M9", 169.02, 141.8], ["M9", 169.02, 147.8],
  ["M9", 212.22, 10.8], ["M9", 212.22, 16.8], ["M9", 212.22, 22.8], ["M9", 217.62, 10.8], ["M9", 217.62, 16.8],
  ["M9", 217.62, 22.8], ["M9", 223.02, 10.8], ["M9", 223.02, 16.8], ["M9", 223.02, 22.8], ["M9", 212.22, 60.8],
  ["M9", 212.22, 66.8], ["M9", 212.22, 72.8], ["M9", 217.62, 60.8], ["M9", 217.62, 66.8], ["M9", 217.62, 72.8],
  ["M9", 223.02, 60.8], ["M9", 223.02, 66.8], ["M9", 223.02, 72.8], ["M9", 212.22, 110.8], ["M9", 212.22, 116.8],
  ["M9", 212.22, 122.8], ["M9", 217.62, 110.8], ["M9", 217.62, 116.8], ["M9", 217.62, 122.8], ["M9", 223.02, 110.8],
  ["M9", 223.02, 116.8], ["M9", 223.02, 122.8], ["M9", 212.22, 160.8], ["M9", 212.22, 166.8], ["M9", 212.22, 172.8],
  ["M9", 217.62, 160.8], ["M9", 217.62, 166.8], ["M9", 217.62, 172.8], ["M9", 223.02, 160.8], ["M9", 223.02, 166.8],
  ["M9", 223.02, 172.8], ["M9", 260.82, 35.8], ["M9", 260.82, 41.8], ["M9", 260.82, 47.8], ["M9", 266.22, 35.8],
  ["M9", 266.22, 41.8], ["M9", 266.22, 47.8], ["M9", 271.62, 35.8], ["M9", 271.62, 41.8], ["M9", 271.62, 47.8],
  ["M9", 260.82, 85.8], ["M9", 260.82, 91.8], ["M9", 260.82, 97.8], ["M9", 266.22, 85.8], ["M9", 266.22, 91.8],
  ["M9", 266.22, 97.8], ["M9", 271.62, 85.8], ["M9", 271.62, 91.8], ["M9", 271.62, 97.8], ["M9", 260.82, 135.8],
  ["M9", 260.82, 141.8], ["M9", 260.82, 147.8], ["M9", 266.22, 135.8], ["M9", 266.22, 141.8], ["M9", 266.22, 147.8],
  ["M9", 271.62, 135.8], ["M9", 271.62, 141.8], ["M9", 271.62, 147.8], ["M9", 314.82, 10.8], ["M9", 314.82, 16.8],
  ["M9", 314.82, 22.8], ["M9", 320.22, 10.8], ["M9", 320.22, 16.8], ["M9", 320.22, 22.8], ["M9", 314.82, 60.8],
  ["M9", 314.82, 66.8], ["M9", 314.82, 72.8], ["M9", 320.22, 60.8], ["M9", 320.22, 66.8], ["M9", 320.22, 72.8],
  ["M9", 314.82, 110.8], ["M9", 314.82, 116.8], ["M9", 314.82, 122.8], ["M9", 320.22, 110.8], ["M9", 320.22, 116.8],
  ["M9", 320.22, 122.8], ["M9", 314.82, 160.8], ["M9", 314.82, 166.8], ["M9", 314.82, 172.8], ["M9", 320.22, 160.8],
  ["M9", 320.22, 166.8], ["M9", 320.22, 172.8], ["M9", 363.42, 35.8], ["M9", 363.42, 41.8], ["M9", 363.42, 47.8],
  ["M9", 368.82, 35.8], ["M9", 368.82, 41.8], ["M9", 368.82, 47.8], ["M9", 363.42, 85.8], ["M9", 363.42, 91.8],
  ["M9", 363.42, 97.8], ["M9", 368.82, 85.8], ["M9", 368.82, 91.8], ["M9", 368.82, 97.8], ["M9", 363.42, 135.8],
  ["M9", 363.42, 141.8], ["M9", 363.42, 147.8], ["M9", 368.82, 135.8], ["M9", 368.82, 141.8], ["M9", 368.82, 147.8],
  ["M9", 412.02, 10.8], ["M9", 412.02, 16.8], ["M9", 412.02, 22.8], ["M9", 417.42, 10.8], ["M9", 417.42, 16.8],
  ["M9", 417.42, 22.8], ["M9", 422.82, 10.8], ["M9", 422.82, 16.8], ["M9", 422.82, 22.8], ["M9", 412.02, 60.8],
  ["M9", 412.02, 66.8], ["M9", 412.02, 72.8], ["M9", 417.42, 60.8], ["M9", 417.42, 66.8], ["M9", 417.42, 72.8],
  ["M9", 422.82, 60.8], ["M9", 422.82, 66.8], ["M9", 422.82, 72.8], ["M9", 412.02, 110.8], ["M9", 412.02, 116.8],
  ["M9", 412.02, 122.8], ["M9", 417.42, 110.8], ["M9", 417.42, 116.8], ["M9", 417.42, 122.8], ["M9", 422.82, 110.8],
  ["M9", 422.82, 116.8], ["M9", 422.82, 122.8], ["M9", 412.02, 160.8], ["M9", 412.02, 166.8], ["M9", 412.02, 172.8],
  ["M9", 417.42, 160.8], ["M9", 417.42, 166.8], ["M9", 417.42, 172.8], ["M9", 422.82, 160.8], ["M9", 422.82, 166.8],
  ["M9", 422.82, 172.8], ["M9", 460.62, 35.8], ["M9", 460.62, 41.8], ["M9", 460.62, 47.8], ["M9", 466.02, 35.8],
  ["M9", 466.02, 41.8], ["M9", 466.02, 47.8], ["M9", 471.42, 35.8], ["M9", 471.42, 41.8], ["M9", 471.42, 47.8],
  ["M9", 460.62, 85.8], ["M9", 460.62, 91.8], ["M9", 460.62, 97.8], ["M9", 466.02, 85.8], ["M9", 466.02, 91.8],
  ["M9", 466.02, 97.8], ["M9", 471.42, 85.8], ["M9", 471.42, 91.8], ["M9", 471.42, 97.8], ["M9", 460.62, 135.8],
  ["M9", 460.62, 141.8], ["M9", 460.62, 147.8], ["M9", 466.02, 135.8], ["M9", 466.02, 141.8], ["M9", 466.02, 147.8],
  ["M9", 471.42, 135.8], ["M9", 471.42, 141.8], ["M9", 471.42, 147.8]
]
sources.VSS = [
  ["M9", 9.72, 35.8], ["M9", 9.72, 41.8], ["M9", 9.72, 47.8], ["M9", 15.12, 35.8], ["M9", 15.12, 41.8],
  ["M9", 15.12, 47.8], ["M9", 20.52, 35.8], ["M9", 20.52, 41.8], ["M9", 20.52, 47.8], ["M9", 9.72, 85.8],
  ["M9", 9.72, 91.8], ["M9", 9.72, 97.8], ["M9", 15.12, 85.8], ["M9", 15.12, 91.8], ["M9", 15.12, 97.8],
  ["M9", 20.52, 85.8], ["M9", 20.52, 91.8], ["M9", 20.52, 97.8], ["M9", 9.72, 135.8], ["M9", 9.72, 141.8],
  ["M9", 9.72, 147.8], ["M9", 15.12, 135.8], ["M9", 15.12, 141.8], ["M9", 15.12, 147.8], ["M9", 20.52, 135.8],
  ["M9", 20.52, 141.8], ["M9", 20.52, 147.8], ["M9", 63.72, 10.8], ["M9", 63.72, 16.8], ["M9", 63.72, 22.8],
  ["M9", 69.12, 10.8], ["M9", 69.12, 16.8], ["M9", 69.12, 22.8], ["M9", 63.72, 60.8], ["M9", 63.72, 66.8],
  ["M9", 63.72, 72.8], ["M9", 69.12, 60.8], ["M9", 69.12, 66.8], ["M9", 69.12, 72.8], ["M9", 63.72, 110.8],
  ["M9", 63.72, 116.8], ["M9", 63.72, 122.8], ["M9", 69.12, 110.8], ["M9", 69.12, 116.8], ["M9", 69.12, 122.8],
  ["M9", 63.72, 160.8], ["M9", 63.72, 166.8], ["M9", 63.72, 172.8], ["M9", 69.12, 160.8], ["M9", 69.12, 166.8],
  ["M9", 69.12, 172.8], ["M9", 112.32, 35.8], ["M9", 112.32, 41.8], ["M9", 112.32, 47.8], ["M9", 117.72, 35.8],
  ["M9", 117.72, 41.8], ["M9", 117.72, 47.8], ["M9", 123.12, 35.8], ["M9", 123.12, 41.8], ["M9", 123.12, 47.8],
  ["M9", 112.32, 85.8], ["M9", 112.32, 91.8], ["M9", 112.32, 97.8], ["M9", 117.72, 85.8], ["M9", 117.72, 91.8],
  ["M9", 117.72, 97.8], ["M9", 123.12, 85.8], ["M9", 123.12, 91.8], ["M9", 123.12, 97.8], ["M9", 112.32, 135.8],
  ["M9", 112.32, 141.8], ["M9", 112.32, 147.8], ["M9", 117.72, 135.8], ["M9", 117.72, 141.8], ["M9", 117.72, 147.8],
  ["M9", 123.12, 135.8], ["M9", 123.12, 141.8], ["M9", 123.12, 147.8], ["M9", 160.92, 10.8], ["M9", 160.92, 16.8],
  ["M9", 160.92, 22.8], ["M9", 166.32, 10.8], ["M9", 166.32, 16.8], ["M9", 166.32, 22.8], ["M9", 171.72, 10.8],
  ["M9", 171.72, 16.8], ["M9", 171.72, 22.8], ["M9", 160.92, 60.8], ["M9", 160.92, 66.8], ["M9", 160.92, 72.8],
  ["M9", 166.32, 60.8], ["M9", 166.32, 66.8], ["M9", 166.32, 72.8], ["M9", 171.72, 60.8], ["M9", 171.72, 66.8],
  ["M9", 171.72, 72.8], ["M9", 160.92, 110.8], ["M9", 160.92, 116.8], ["M9", 160.92, 122.8], ["M9", 166.32, 110.8],
  ["M9", 166.32, 116.8], ["M9", 166.32, 122.8], ["M9", 171.72, 110.8], ["M9", 171.72, 116.8], ["M9", 171.72, 122.8],
  ["M9", 160.92, 160.8], ["M9", 160.92, 166.8], ["M9", 160.92, 172.8], ["M9", 166.32, 160.8], ["M9", 166.32, 166.8],
  ["M9", 166.32, 172.8], ["M9", 171.72, 160.8], ["M9", 171.72, 166.8], ["M9", 171.72, 172.8], ["M9", 214.92, 35.8],
  ["M9", 214.92, 41.8], ["M9", 214.92, 47.8], ["M9", 220.32, 35.8], ["M9", 220.32, 41.8], ["M9", 220.32, 47.8],
  ["M9", 214.92, 85.8], ["M9", 214.92, 91.8], ["M9", 214.92, 97.8], ["M9", 220.32, 85.8], ["M9", 220.32, 91.8],
  ["M9", 220.32, 97.8], ["M9", 214.92, 135.8], ["M9", 214.92, 141.8], ["M9", 214.92, 147.8], ["M9", 220.32, 135.8],
  ["M9", 220.32, 141.8], ["M9", 220.32, 147.8], ["M9", 263.52, 10.8], ["M9", 263.52, 16.8], ["M9", 263.52, 22.8],
  ["M9", 268.92, 10.8], ["M9", 268.92, 16.8], ["M9", 268.92, 22.8], ["M9", 263.52, 60.8], ["M9", 263.52, 66.8],
  ["M9", 263.52, 72.8], ["M9", 268.92, 60.8], ["M9", 268.92, 66.8], ["M9", 268.92, 72.8], ["M9", 263.52, 110.8],
  ["M9", 263.52, 116.8], ["M9", 263.52, 122.8], ["M9", 268.92, 110.8], ["M9", 268.92, 116.8], ["M9", 268.92, 122.8],
  ["M9", 263.52, 160.8], ["M9", 263.52, 166.8], ["M9", 263.52, 172.8], ["M9", 268.92, 160.8], ["M9", 268.92, 166.8],
  ["M9", 268.92, 172.8], ["M9", 312.12, 35.8], ["M9", 312.12, 41.8], ["M9", 312.12, 47.8], ["M9", 317.52, 35.8],
  ["M9", 317.52, 41.8], ["M9", 317.52, 47.8], ["M9", 322.92, 35.8], ["M9", 322.92, 41.8], ["M9", 322.92, 47.8],
  ["M9", 312.12, 85.8], ["M9", 312.12, 91.8], ["M9", 312.12, 97.8], ["M9", 317.52, 85.8], ["M9", 317.52, 91.8],
  ["M9", 317.52, 97.8], ["M9", 322.92, 85.8], ["M9", 322.92, 91.8], ["M9", 322.92, 97.8], ["M9", 312.12, 135.8],
  ["M9", 312.12, 141.8], ["M9", 312.12, 147.8], ["M9", 317.52, 135.8], ["M9", 317.52, 141.8], ["M9", 317.52, 147.8],
  ["M9", 322.92, 135.8], ["M9", 322.92, 141.8], ["M9", 322.92, 147.8], ["M9", 360.72, 10.8], ["M9", 360.72, 16.8],
  ["M9", 360.72, 22.8], ["M9", 366.12, 10.8], ["M9", 366.12, 16.8], ["M9", 366.12, 22.8], ["M9", 371.52, 10.8],
  ["M9", 371.52, 16.8], ["M9", 371.52, 22.8], ["M9", 360.72, 60.8], ["M9", 360.72, 66.8], ["M9", 360.72, 72.8],
  ["M9", 366.12, 60.8], ["M9", 366.12, 66.8], ["M9", 366.12, 72.8], ["M9", 371.52, 60.8], ["M9", 371.52, 66.8],
  ["M9", 371.52, 72.8], ["M9", 360.72, 110.8], ["M9", 360.72, 116.8], ["M9", 360.72, 122.8], ["M9", 366.12, 110.8],
  ["M9", 366.12, 116.8], ["M9", 366.12, 122.8], ["M9", 371.52, 110.8], ["M9", 371.52, 116.8], ["M9", 371.52, 122.8],
  ["M9", 360.72, 160.8], ["M9", 360.72, 166.8], ["M9", 360.72, 172.8], ["M9", 366.12, 160.8], ["M9", 366.12, 166.8],
  ["M9", 366.12, 172.8], ["M9", 371.52, 160.8], ["M9", 371.52, 166.8], ["M9", 371.52, 172.8], ["M9", 414.72, 35.8],
  ["M9", 414.72, 41.8], ["M9", 414.72, 47.8], ["M9", 420.12, 35.8], ["M9", 420.12, 41.8], ["M9", 420.12, 47.8],
  ["M9", 414.72, 85.8], ["M9", 414.72, 91.8], ["M9", 414.72, 97.8], ["M9", 420.12, 85.8], ["M9", 420.12, 91.8],
  ["M9", 420.12, 97.8], ["M9", 414.72, 135.8], ["M9", 414.72, 141.8], ["M9", 414.72, 147.8], ["M9", 420.12, 135.8],
  ["M9", 420.12, 141.8], ["M9", 420.12, 147.8], ["M9", 463.32, 10.8], ["M9", 463.32, 16.8], ["M9", 463.32, 22.8],
  ["M9", 468.72, 10.8], ["M9", 468.72, 16.8], ["M9", 468.72, 22.8], ["M9", 463.32, 60.8], ["M9", 463.32, 66.8],
  ["M9", 463.32, 72.8], ["M9", 468.72, 60.8], ["M9", 468.72, 66.8], ["M9", 468.72, 72.8], ["M9", 463.32, 110.8],
  ["M9", 463.32, 116.8], ["M9", 463.32, 122.8], ["M9", 468.72, 110.8], ["M9", 468.72, 116.8], ["M9", 468.72, 122.8],
  ["M9", 463.32, 160.8], ["M9", 463.32, 166.8], ["M9", 463.32, 172.8], ["M9", 468.72, 160.8], ["M9", 468.72, 166.8],
  ["M9", 468.72, 172.8]
]
