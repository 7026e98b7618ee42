# Scan chains ordered again by clock-tree leaf, once the tree stands

# Each chain keeps its flops and ports. Within a chain, flops that hang on
# the same leaf of the tree go next to each other, each after the nearest
# one left, and the leaves follow the chain's placed order, so its ends stay
# at its ports. A shift from one flop to the next then sees almost no skew,
# and hold repair pads only the steps between leaves.
set block [ord::get_db_block]

proc leaf_of { flop } {
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    return none
  }
  return [[$driver getInst] getName]
}

# What the chain reaches from a net: the next flop's SI or the scan-out
# port's buffer, past buffers and inverter pairs that repair put on the way
proc chain_step { net chain } {
  set found {}
  set passed {}
  set pending [list $net 0]
  while { [llength $pending] } {
    set pending [lassign $pending net inverted]
    set ends {}
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "scan_out\[$chain\]" } {
        lappend ends [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend ends [list flop $iterm]
      } elseif { [$inst getName] eq "scan_out_${chain}_buffer" } {
        lappend ends [list port $iterm]
      } elseif { [regexp {^(BUF|HB)} $master] } {
        lappend passed $inst
        lappend pending [[$inst findITerm Y] getNet] $inverted
      } elseif { [string match INV* $master] } {
        lappend passed $inst
        lappend pending [[$inst findITerm Y] getNet] [expr { !$inverted }]
      }
    }
    if { [llength $ends] && $inverted } {
      error "scan: chain $chain reaches [$net getName] through an odd number of inverters"
    }
    lappend found {*}$ends
  }
  if { [llength $found] != 1 } {
    error "scan: chain $chain forks or ends at [$net getName]"
  }
  return [list [lindex $found 0] $passed]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc chain_length { flops } {
  set length 0
  set previous {}
  foreach flop $flops {
    lassign [centre $flop] x y
    if { $previous ne {} } {
      set length [expr { $length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1]) }]
    }
    set previous [list $x $y]
  }
  return [ord::dbu_to_microns $length]
}

# A leaf's flops split where the old order had more than gap flops between
# them, since the chain's strip turns back on itself and a leaf may lie on
# both of its ways
proc runs { members gap } {
  set runs {}
  set run {}
  set previous {}
  foreach member $members {
    if { $previous ne {} && [lindex $member 0] - $previous > $gap } {
      lappend runs $run
      set run {}
    }
    lappend run $member
    set previous [lindex $member 0]
  }
  lappend runs $run
  return $runs
}

proc shared_links { flops } {
  set shared 0
  set previous {}
  foreach flop $flops {
    set leaf [leaf_of $flop]
    if { $leaf eq $previous } {
      incr shared
    }
    set previous $leaf
  }
  return $shared
}

set report {}
set removed 0
foreach entry $::env(SCAN_CHAINS) {
  set chain [lindex [split $entry :] 1]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if { $scan_in eq "NULL" || [$scan_in getNet] eq "NULL" } {
    error "scan: chain $chain has no scan-in net"
  }

  # Present order
  set flops {}
  set passed {}
  set net [$scan_in getNet]
  while { 1 } {
    lassign [chain_step $net $chain] step buffers
    lappend passed {*}$buffers
    lassign $step kind pin
    if { $kind eq "port" } {
      set end_pin $pin
      break
    }
    if { [llength $flops] == 0 } {
      set head_net [$pin getNet]
    }
    set flop [$pin getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if { [llength $flops] > 100000 } {
      error "scan: chain $chain does not end"
    }
  }
  if { [llength $flops] == 0 } {
    error "scan: chain $chain has no flops"
  }

  # Leaves by the mean place of their flops in the old order, and within a
  # leaf each flop next to the nearest that is left
  set leaves {}
  set index 0
  foreach flop $flops {
    dict lappend leaves [leaf_of $flop] [list $index $flop]
    incr index
  }
  set ranked {}
  dict for { leaf members } $leaves {
    foreach run [runs $members $::env(SCAN_LEAF_GAP)] {
      set mean [expr { [::tcl::mathop::+ {*}[lmap member $run { lindex $member 0 }]] / double([llength $run]) }]
      lappend ranked [list $mean [lmap member $run { lindex $member 1 }]]
    }
  }
  set order {}
  set last [centre [[$head_net getFirstOutput] getInst]]
  foreach group [lsort -real -index 0 $ranked] {
    set left [lindex $group 1]
    while { [llength $left] } {
      set best 0
      set best_distance {}
      for { set k 0 } { $k < [llength $left] } { incr k } {
        lassign [centre [lindex $left $k]] x y
        set distance [expr { abs($x - [lindex $last 0]) + abs($y - [lindex $last 1]) }]
        if { $best_distance eq {} || $distance < $best_distance } {
          set best $k
          set best_distance $distance
        }
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $flop
      set last [centre $flop]
    }
  }

  # Rewire: each SI straight from the flop before it
  set previous_net $head_net
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    if { [$scan_input getNet] ne $previous_net } {
      $scan_input disconnect
      $scan_input connect $previous_net
    }
    set previous_net [[$flop findITerm QN] getNet]
  }
  if { [$end_pin getNet] ne $previous_net } {
    $end_pin disconnect
    $end_pin connect $previous_net
  }

  # Buffers and inverters that now drive nothing
  foreach inst [lreverse $passed] {
    set output [[$inst findITerm Y] getNet]
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if { $loads == 0 } {
      odb::dbInst_destroy $inst
      if { [llength [$output getITerms]] == 0 } {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }

  lappend report [format "chain %s: %d flops on %d leaves, %d of %d shifts within a leaf (%d before), %.0f um from flop to flop (%.0f before)" \
    $chain [llength $order] [dict size $leaves] [shared_links $order] [expr { [llength $order] - 1 }] [shared_links $flops] \
    [chain_length $order] [chain_length $flops]]
}

foreach line $report {
  puts "Scan: $line"
}
puts "Scan: $removed buffers and inverters that drove only scan inputs removed"
