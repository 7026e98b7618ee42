# Lane quad, scan shift at 100 MHz

# Clocks
create_clock -name link_clk -period 10000 [get_ports link_clk]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]

# Shift holds scan enable high and every clock gate open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# The tester drives and samples the top's scan pins at half the shift period,
# and the top's wire from the west edge comes on top of that.
set scan_port_delay 5550

source constraints/fsb_quad.tcl
