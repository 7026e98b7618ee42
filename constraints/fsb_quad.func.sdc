# Lane quad, functional mode

# Clocks
create_clock -name link_clk -period 1000 [get_ports link_clk]
create_clock -name rx_clk -period 1000 [get_ports rx_clk]

# Scan shift and the clock gates' test enable are off in this mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The scan pins on the top's west edge carry no tester delay in this mode, so
# the quad's scan ports keep only the top's wire from that edge.
set scan_port_delay 550

source constraints/fsb_quad.tcl
