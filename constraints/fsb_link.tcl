# Link layer constraints for both modes, sourced after the clocks and case analysis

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

# The quads' replay and receive macros have only a typical view, so their
# delays get 10% each way instead of 5%.
set typical_macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late -cell_delay 1.10 $typical_macros

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# link_clk: fabric channels
set link_outside [at_mean_arrival link_clk]
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$link_outside -max 500 $fabric_inputs
set_input_delay {*}$link_outside -min 0 $fabric_inputs
set_output_delay {*}$link_outside -max 500 $fabric_outputs
set_output_delay {*}$link_outside -min 0 $fabric_outputs

# link_clk: PHY transmit
set_output_delay {*}$link_outside -max 350 [get_ports phy_tx_data]
set_output_delay {*}$link_outside -min 0 [get_ports phy_tx_data]

# rx_clk_0 to rx_clk_7: PHY receive, 64 bits a quad
foreach quad {0 1 2 3 4 5 6 7} {
    set rx_outside($quad) [at_mean_arrival rx_clk_$quad]
    set lanes {}
    for {set bit [expr {64 * $quad}]} {$bit < 64 * $quad + 64} {incr bit} {
        lappend lanes "phy_rx_data\[$bit\]"
    }
    set_input_delay {*}$rx_outside($quad) -max 350 [get_ports $lanes]
    set_input_delay {*}$rx_outside($quad) -min 0 [get_ports $lanes]
}

# apb_clk: APB
set apb_outside [at_mean_arrival apb_clk]
set apb_half [expr {0.5 * [get_property [get_clocks apb_clk] period]}]
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set_input_delay {*}$apb_outside -max $apb_half $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_half $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan chains
# Bits 4q to 4q+2 carry quad q's link_clk chains and bit 4q+3 its rx_clk
# chain. Bits 32 to 39 are the top's own link_clk chains and bit 40 its APB
# chain.
proc constrain_scan_chain {bit outside} {
    set delay [expr {$::scan_share * [get_property [get_clocks [lindex $outside 1]] period]}]
    set_input_delay {*}$outside -max $delay [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$outside -max $delay [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
}
foreach quad {0 1 2 3 4 5 6 7} {
    foreach chain {0 1 2} {
        constrain_scan_chain [expr {4 * $quad + $chain}] $link_outside
    }
    constrain_scan_chain [expr {4 * $quad + 3}] $rx_outside($quad)
}
foreach bit {32 33 34 35 36 37 38 39} {
    constrain_scan_chain $bit $link_outside
}
constrain_scan_chain 40 $apb_outside

# Asynchronous resets
# Both resets are asynchronous to every clock and enter only their
# synchronizers. Bounding them at one link_clk period keeps the wire to the
# first stage from eating into the minimum reset length, which counts cycles.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {link_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {link_rst_n apb_rst_n}]

# Crossings between apb_clk and link_clk
# The APB request and acknowledge and the link domain's reset state cross
# through two-stage synchronizers, and the address, write data and read data
# that the handshake qualifies are held until the other side has seen it. One
# period of link_clk, the faster clock, is well inside the synchronizer's two
# cycles, so the held bits are stable when sampled. The clocks' phase is
# unknown, so hold is not checked.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks apb_clk] -to [get_clocks link_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks link_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks apb_clk]
