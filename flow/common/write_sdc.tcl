# One mode's constraints, written out whole on a level's routed netlist

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)
