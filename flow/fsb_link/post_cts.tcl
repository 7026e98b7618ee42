# Top tree report, scan chains by leaf, then repair against the built tree

set block [ord::get_db_block]

# Tree cells of each clock
proc tree_cells { net } {
  set cells 0
  set pending [list $net]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} $master] } {
        incr cells
        lappend pending [[$inst findITerm Y] getNet]
      } elseif { [$iterm isInputSignal] && [string match ICG* $master] } {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $cells
}

set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
foreach clock { link_clk apb_clk rx_clk_0 rx_clk_7 } {
  puts $report "$clock: [tree_cells [$block findNet $clock]] tree buffers"
}
close $report
report_clock_skew -digits 1 >> $::env(REPORTS_DIR)/4_clock_tree.rpt

source $::env(PROJECT_ROOT)/flow/common/scan_restitch.tcl
source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
