# PHY ports wired straight to the quads' pins

# Each PHY pin of the top stands 2.16 um under its quad's pin, and the quad
# buffers the bit inside. A port buffer could only stand in the band, 110 um
# up, so these nets are kept as they are.
set_dont_touch [get_nets -of_objects [get_ports {phy_rx_data[*] phy_tx_data[*]}]]
