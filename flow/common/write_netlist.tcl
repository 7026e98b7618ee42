# Netlist of a saved stage, without taps, fillers and other physical cells

read_db $::env(NETLIST_FROM)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in { CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL } || [string match ENDCAP* [$master getType]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_TO)
