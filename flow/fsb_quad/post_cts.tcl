# Quad tree report, scan chains by leaf, then repair against the built tree

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]

# Tree levels from the clock pin to a cell's clock input
proc clock_depth { iterm } {
  set depth 0
  set net [$iterm getNet]
  while { [llength [$net getBTerms]] == 0 } {
    incr depth
    set driver [[$net getFirstOutput] getInst]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return $depth
}

# Branch gates
puts $report "branch gates: size, tree buffers ahead and behind, sinks"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match ICG* [[$inst getMaster] getName]] || [string match {g_lane*} $name] || [string match {u_rx_fifo*} $name] } {
    continue
  }
  set sinks 0
  set buffers 0
  set pending [list [[$inst findITerm GCLK] getNet]]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        incr buffers
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif { [$iterm isInputSignal] } {
        incr sinks
      }
    }
  }
  puts $report [format "  %-38s %s, %d buffers ahead, %d behind, %4d sinks" $name [[$inst getMaster] getName] \
    [clock_depth [$inst findITerm CLK]] $buffers $sinks]
}

# Tree cells of each clock: count and extent against the core
set core [$block getCoreArea]
set southern_third [expr { [$core yMin] + ([$core yMax] - [$core yMin]) / 3 }]
foreach clock { link_clk rx_clk } {
  set cells {}
  set pending [list [$block findNet $clock]]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [$iterm isInputSignal] && [string match BUF* $master] } {
        lappend cells $inst
        lappend pending [[$inst findITerm Y] getNet]
      } elseif { [$iterm isInputSignal] && [string match ICG* $master] } {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  set top [tcl::mathfunc::max {*}[lmap inst $cells { [$inst getBBox] yMax }]]
  puts $report [format "%s: %d tree buffers, highest at y = %.2f um (southern third ends at %.2f um)" \
    $clock [llength $cells] [ord::dbu_to_microns $top] [ord::dbu_to_microns $southern_third]]
}
close $report

source $::env(PROJECT_ROOT)/flow/common/scan_restitch.tcl
source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
