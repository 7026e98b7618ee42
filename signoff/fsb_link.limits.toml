# Top level of the front-side-bus link layer, from the specification
kind = "block"
kit = "asap7"
# Size ceiling: twice the estimated size of about 75,000 cells (egress buffers and
# class queues included), since synthesis settings alone move the count by half
cells = 150000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk_*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_slot_fill_pct"
min = 95

[[goal]]
figure = "bench_rx_latency_cycles"
max = 10

[[goal]]
figure = "bench_replay_latency_cycles"
max = 8

# Outline fixed at RTL freeze: the eight quads in a row on the south edge and the band above
[[goal]]
figure = "die_area_um2"
max = 88900
