# Link layer top, scan shift at 100 MHz

# Clocks
create_clock -name link_clk -period 10000 [get_ports link_clk]
foreach quad {0 1 2 3 4 5 6 7} {
    create_clock -name rx_clk_$quad -period 10000 [get_ports rx_clk_$quad]
}
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# Shift holds scan enable high and every clock gate open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# The tester drives and samples the scan pins at half the shift period.
set scan_share 0.5

source constraints/fsb_link.tcl
