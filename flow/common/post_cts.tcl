# Port budgets from the built tree, then setup and hold repair

# The SDC counts port delays from the mean clock arrival at the registers,
# which is known only once the tree stands, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
