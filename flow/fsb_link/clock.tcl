# Top clock nets, ahead of the tree builder

source $::env(PROJECT_ROOT)/flow/common/clock.tcl

set block [ord::get_db_block]

# Sinks of each clock, by kind
proc clock_sinks { net } {
  set kinds {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      dict incr kinds block
    } elseif { [string match ICG* [$master getName]] } {
      dict incr kinds gate
    } elseif { [$iterm isInputSignal] } {
      dict incr kinds register
    }
  }
  return $kinds
}

# The tree builder balances the quads' link_clk pins against the top's
# registers by the insertion delay in the quads' timing views, so their pins
# must be on the link_clk net itself.
set link_clk [$block findNet link_clk]
set link_sinks [clock_sinks $link_clk]
if { [dict get $link_sinks block] != 8 } {
  error "clock: link_clk reaches [dict get $link_sinks block] quads, not 8"
}
puts "clock: link_clk drives $link_sinks"

set apb_sinks [clock_sinks [$block findNet apb_clk]]
if { [dict exists $apb_sinks block] } {
  error "clock: apb_clk reaches a quad"
}
puts "clock: apb_clk drives $apb_sinks"

# Receive clocks
# Each rx_clk_q pin lies under its quad's rx_clk pin and feeds that pin
# alone, so the net is kept as the wire it is.
foreach bterm [$block getBTerms] {
  if { [regexp {^rx_clk_\d$} [$bterm getName]] } {
    set net [$bterm getNet]
    if { [llength [$net getITerms]] != 1 } {
      error "clock: [$bterm getName] reaches more than its quad"
    }
    set_dont_touch [get_nets [$net getName]]
  }
}
