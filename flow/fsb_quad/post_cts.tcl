# Quad tree report, scan chains by leaf, then repair against the built tree

set block [ord::get_db_block]

# Input register gates as leaves
# Each lane's gate on the PHY's input register drives its 16 flops itself,
# at three times the gate cell's drive to keep the flops' clock slew low.
# The tree builder hangs a subtree below it and brings the gate's clock in
# that much earlier than its flops', which the PHY inputs' enable path then
# loses from its setup margin, while the flops' later clock asks for more
# hold delay on every PHY input.
set input_gates [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] {u_rx_fifo.g_lane*.u_input_gate.u_cell}]
if { [llength $input_gates] != 4 } {
  error "clock: [llength $input_gates] input register gates found, not 4"
}
set leaf_buffers {}
foreach name $input_gates {
  set pending [list [[[$block findInst $name] findITerm GCLK] getNet]]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        lappend leaf_buffers [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
}
if { [llength $leaf_buffers] } {
  remove_buffers [get_cells $leaf_buffers]
}
foreach name $input_gates {
  replace_cell [get_cells $name] ICGx3_ASAP7_75t_R
}
puts "clock: [llength $leaf_buffers] tree buffers removed below the input register gates, gates now ICGx3"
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
  if { ![string match ICG* [[$inst getMaster] getName]] || [string match {*g_lane*} $name] } {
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
