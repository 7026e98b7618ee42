# Setup repair on the placed netlist, ahead of detailed placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
