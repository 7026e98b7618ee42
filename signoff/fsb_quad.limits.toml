# Lane-quad partition of the front-side-bus link layer, from the specification
kind = "block"
kit = "asap7"
# Size ceiling: twice the estimated size of about 7,000 cells at DESKEW_WORDS 12,
# since synthesis settings alone move the count by half
cells = 14000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_128x64 = 2.5

# Outline fixed at RTL freeze: 54% starting utilization, height twice the width
[[goal]]
figure = "die_area_um2"
max = 6310
