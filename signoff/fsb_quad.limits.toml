# Lane-quad partition of the front-side-bus link layer, from the specification
kind = "block"
kit = "asap7"
cells = 44000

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
