# Link layer top, functional mode

# Clocks
create_clock -name link_clk -period 1000 [get_ports link_clk]
foreach quad {0 1 2 3 4 5 6 7} {
    create_clock -name rx_clk_$quad -period 1000 [get_ports rx_clk_$quad]
}
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# Scan shift and the clock gates' test enable are off in this mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# No tester drives or samples the scan pins in this mode. They keep a tenth
# of their clock's period, so their paths stay bounded, and the rest is left
# to the wire from the west edge and the hold delay inside the quads.
set scan_share 0.1

source constraints/fsb_link.tcl
