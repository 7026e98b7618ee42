# Quad crossings for timing the top with the quads read as netlists

# Each quad's elastic FIFO Gray write pointer and its words cross from rx_clk
# to link_clk, and the words are read only after their pointer has passed two
# synchronizer stages. The link reset crosses the other way into the quad's
# rx_clk reset synchronizer. Bounding every crossing at one 1 GHz period keeps
# a pointer's bits within one cycle of each other and the words stable before
# they are read. The clocks' phase is unknown, so hold is not checked. The
# quads' timing models hide these crossings, so the top's own constraints
# leave them out and this file is read after them only for flat timing.
foreach quad {0 1 2 3 4 5 6 7} {
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks rx_clk_$quad] -to [get_clocks link_clk]
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks link_clk] -to [get_clocks rx_clk_$quad]
    set_false_path -hold -from [get_clocks rx_clk_$quad] -to [get_clocks link_clk]
    set_false_path -hold -from [get_clocks link_clk] -to [get_clocks rx_clk_$quad]
}
