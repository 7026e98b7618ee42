# Lane quad constraints for both modes, sourced after the clocks and case analysis

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The replay and receive macros have only a typical view, so their delays get
# 10% each way instead of 5%.
set typical_macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late -cell_delay 1.10 $typical_macros

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# link_clk: top interface
# The top launches every input and captures every output in registers up to
# 300 um away at its centre, which takes about 350 ps of the cycle.
set link_outside [at_mean_arrival link_clk]
set top_inputs [get_ports -filter "direction == input" {link_rst_n rx_write_index rx_read rx_read_index train_* tx_*}]
set top_outputs [get_ports -filter "direction == output" {rx_* train_*}]
set_input_delay {*}$link_outside -max 400 $top_inputs
set_input_delay {*}$link_outside -min 0 $top_inputs
set_output_delay {*}$link_outside -max 400 $top_outputs
# The top's input register can be clocked 30 ps after our mean, so every
# output must hold that long past the edge.
set_output_delay {*}$link_outside -min -30 $top_outputs

# link_clk: PHY transmit
# The PHY's 350 ps at the top's pin, plus the top's port buffer and the few
# microns from there to our pin.
set_output_delay {*}$link_outside -max 390 [get_ports phy_tx_data]
set_output_delay {*}$link_outside -min 0 [get_ports phy_tx_data]

# link_clk: scan chains 0 to 2
set link_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set link_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$link_outside -max $scan_port_delay $link_scan_in
set_input_delay {*}$link_outside -min 0 $link_scan_in
set_output_delay {*}$link_outside -max $scan_port_delay $link_scan_out
set_output_delay {*}$link_outside -min -30 $link_scan_out

# rx_clk: PHY receive, with the same allowance as the transmit side
# The PHY launches each word on the receive clock as that clock reaches our
# pin, and the top has no register of its own on it. Hold therefore counts
# from the clock's edge at the pin rather than from our registers' mean
# arrival, so the quad delays each bit by its own rx_clk insertion.
# Sign-off times one corner in a run and takes that corner's insertion. The
# flow holds the slow and the fast corner in one session and takes the fast
# one's, since hold is tight at the fast corner. The slow insertion there
# would pad every PHY input, and the clock gates' enables behind it, by the
# difference again.
set rx_outside [at_mean_arrival rx_clk]
set rx_insertion {}
foreach corner [expr { [info exists ::env(CORNERS)] ? $::env(CORNERS) : {{}} }] {
    set arrival [mean_clock_arrival rx_clk $corner]
    set rx_insertion [expr { $rx_insertion eq {} ? $arrival : min($rx_insertion, $arrival) }]
}
set_input_delay {*}$rx_outside -max 390 [get_ports phy_rx_data]
set_input_delay {*}$rx_outside -min [expr { -$rx_insertion }] [get_ports phy_rx_data]

# rx_clk: scan chain 3
set_input_delay {*}$rx_outside -max $scan_port_delay [get_ports {scan_in[3]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$rx_outside -max $scan_port_delay [get_ports {scan_out[3]}]
set_output_delay {*}$rx_outside -min -30 [get_ports {scan_out[3]}]

# Crossings between rx_clk and link_clk
# The elastic FIFO's Gray write pointer and its words cross from rx_clk to
# link_clk, and the words are read only after their pointer has passed two
# synchronizer stages. The link reset crosses the other way into the rx_clk
# reset synchronizer. Bounding every crossing at one 1 GHz period keeps a
# pointer's bits within one cycle of each other and the words stable before
# they are read. The clocks' phase is unknown, so hold is not checked.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks rx_clk] -to [get_clocks link_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks link_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks rx_clk]
