# Floorplan and scan targets held against a placed level

set level $::env(CHECK_LEVEL)
set failures 0

proc check { ok text } {
  global failures
  if { $ok } {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# Targets of each level
set targets {
  fsb_quad {
    utilization 0.54 core {54.00 108.00} aspect 2.0 top_layer M6 supply_layer M6
    chains { link_clk {0 1 2} rx_clk {3} }
    sides { south {phy_rx_data* phy_tx_data* rx_clk} north {*} }
  }
  fsb_link {
    utilization {} core {479.52 179.28} aspect {} top_layer M7 supply_layer M9
    chains { link_clk {32 33 34 35 36 37 38 39} apb_clk {40} }
    sides { south {phy_rx_data* phy_tx_data* rx_clk_* link_clk} north {fab_*} west {apb_* scan_* test_mode link_rst_n} }
  }
}
if { ![dict exists $targets $level] } {
  error "check_floorplan: no targets for $level"
}
set target [dict get $targets $level]

# Flow settings of the level
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um { value } { return [ord::dbu_to_microns $value] }

# Core size: the outline fixed at RTL freeze, and the synthesized netlist's
# utilization of it. The freeze sized the quad's core for 54%; later netlists
# may move it by two points before the outline has to be revisited.
set core_width [um [$core dx]]
set core_height [um [$core dy]]
lassign [dict get $target core] frozen_width frozen_height
check [expr { abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001 }] \
  [format "core %.2f x %.2f um, fixed at %.2f x %.2f um" $core_width $core_height $frozen_width $frozen_height]
if { [dict get $target utilization] ne {} } {
  set netlist_area 0.0
  set netlist [open $::env(CHECK_NETLIST)]
  foreach line [split [read $netlist] "\n"] {
    if { [regexp {^\s*(\w+)\s+\S+\s*\($} $line -> master_name] } {
      set master [$db findMaster $master_name]
      if { $master ne "NULL" } {
        set netlist_area [expr { $netlist_area + [um [$master getWidth]] * [um [$master getHeight]] }]
      }
    }
  }
  close $netlist
  set utilization [expr { $netlist_area / ($core_width * $core_height) }]
  check [expr { abs($utilization - [dict get $target utilization]) <= 0.02 }] \
    [format "starting utilization %.3f (netlist %.1f um2 over core %.2f x %.2f um)" \
      $utilization $netlist_area $core_width $core_height]
}
if { [dict get $target aspect] ne {} } {
  set aspect [expr { $core_height / $core_width }]
  check [expr { abs($aspect / [dict get $target aspect] - 1) <= 0.01 }] [format "core aspect ratio %.3f" $aspect]
  set die_aspect [expr { [um [$die dy]] / [um [$die dx]] }]
  check [expr { abs($die_aspect / [dict get $target aspect] - 1) <= 0.01 }] [format "die aspect ratio %.3f" $die_aspect]
}

# Routing layers
set top_layer [dict get $target top_layer]
set top_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
check [expr { [dict get $settings MAX_ROUTING_LAYER] eq $top_layer }] \
  "top routing layer setting [dict get $settings MAX_ROUTING_LAYER]"
set supply_layer [dict get $target supply_layer]
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$bterm getSigType] in { POWER GROUND } } {
        dict set supply_layers [$layer getName] 1
      } elseif { [$layer getRoutingLevel] > $top_level } {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check [expr { [llength $high_pins] == 0 }] "signal pins at or below $top_layer ([llength $high_pins] above)"
check [expr { [dict keys $supply_layers] eq [list $supply_layer] }] \
  "supply pins on $supply_layer ([expr { [dict size $supply_layers] ? [join [dict keys $supply_layers] { and }] : "none" }])"

# Pin sides
proc side { bterm } {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  return inside
}
set sides [dict get $target sides]
set misplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  set name [$bterm getName]
  set wanted {}
  dict for { edge patterns } $sides {
    foreach pattern $patterns {
      if { $pattern ne "*" && [string match $pattern $name] } {
        set wanted $edge
      }
    }
  }
  if { $wanted eq {} } {
    dict for { edge patterns } $sides {
      if { "*" in $patterns } { set wanted $edge }
    }
  }
  if { [llength [$bterm getBPins]] == 0 || [side $bterm] ne $wanted } {
    lappend misplaced $name
  }
}
check [expr { [llength $misplaced] == 0 }] \
  "pins on their edges ([llength $misplaced] misplaced[expr { [llength $misplaced] ? ", such as [lindex $misplaced 0]" : "" }])"

# PHY lanes in order along the south edge
set lane_spans {}
foreach bterm [$block getBTerms] {
  if { [regexp {^phy_(rx|tx)_data\[(\d+)\]$} [$bterm getName] -> direction bit] && [llength [$bterm getBPins]] } {
    set lane [expr { $bit / 16 }]
    set x [[lindex [$bterm getBPins] 0] getBBox]
    set x [$x xMin]
    if { [dict exists $lane_spans $lane] } {
      lassign [dict get $lane_spans $lane] low high
      dict set lane_spans $lane [list [expr { min($low, $x) }] [expr { max($high, $x) }]]
    } else {
      dict set lane_spans $lane [list $x $x]
    }
  }
}
set in_order 1
set lanes [lsort -integer [dict keys $lane_spans]]
foreach lane [lrange $lanes 1 end] {
  if { [lindex [dict get $lane_spans [expr { $lane - 1 }]] 1] >= [lindex [dict get $lane_spans $lane] 0] } {
    set in_order 0
  }
}
check [expr { $in_order && [llength $lanes] > 0 }] "[llength $lanes] PHY lanes in lane order, west to east"

# Memories: keep-outs and pins facing the core's centre
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if { [[$macro getMaster] getName] ne "fsb_quad" } {
    set pin_x 0
    set pins 0
    foreach iterm [$macro getITerms] {
      if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
        set pin_x [expr { $pin_x + ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2 }]
        incr pins
      }
    }
    set pin_x [expr { $pin_x / $pins }]
    set macro_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    check [expr { abs($pin_x - $centre_x) < abs($macro_x - $centre_x) }] \
      "$name ([$macro getOrient]) has its pins toward the centre"
    # East copies step west off the edge by up to seven sites, until no M5
    # track lies just inside their pin edge; the two grids repeat every 0.432 um
    set flush [expr { [$box xMin] == [$core xMin] || [$box xMax] > [$core xMax] - [ord::microns_to_dbu 0.432] }]
    check $flush "$name is flush with the west or east core edge"
  }
  set intruders 0
  set x1 [expr { [$box xMin] - $halo_x }]
  set y1 [expr { [$box yMin] - $halo_y }]
  set x2 [expr { [$box xMax] + $halo_x }]
  set y2 [expr { [$box yMax] + $halo_y }]
  foreach inst [$block getInsts] {
    if { $inst eq $macro || [[$inst getMaster] isBlock] } {
      continue
    }
    set other [$inst getBBox]
    if { [$other xMax] > $x1 && [$other xMin] < $x2 && [$other yMax] > $y1 && [$other yMin] < $y2 } {
      incr intruders
    }
  }
  check [expr { $intruders == 0 }] "keep-out of $name is free of cells ($intruders inside)"
}

# Scan chains: traced from each scan input through the scan flops
# Scan inputs and output ports that a net reaches through buffers and inverters
proc through_buffers { net } {
  set scan_inputs {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI" } {
      lappend scan_inputs $iterm
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lassign [through_buffers [$output getNet]] more_inputs more_ports
          lappend scan_inputs {*}$more_inputs
          lappend ports {*}$more_ports
        }
      }
    }
  }
  return [list $scan_inputs $ports]
}
proc flop_clock { inst } {
  global flop_clocks
  if { [dict exists $flop_clocks [$inst getName]] } {
    return [dict get $flop_clocks [$inst getName]]
  }
  return {}
}
set flop_clocks {}
foreach clock [get_clocks *] {
  foreach register [all_registers -clock $clock -cells] {
    dict lappend flop_clocks [[sta::sta_to_db_inst $register] getName] [get_name $clock]
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set chained 0
set expected_chains 0
dict for { clock chains } [dict get $target chains] {
  foreach chain $chains {
    incr expected_chains
    set port [$block findBTerm "scan_in\[$chain\]"]
    if { $port eq "NULL" || [$port getNet] eq "NULL" } {
      check 0 "chain $chain has a scan input"
      continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set end {}
    set visited {}
    while { $net ne "NULL" } {
      lassign [through_buffers $net] scan_inputs ports
      set scan_inputs [lmap iterm $scan_inputs { expr { [dict exists $visited [[$iterm getInst] getName]] ? [continue] : $iterm } }]
      if { [llength $scan_inputs] == 1 } {
        set inst [[lindex $scan_inputs 0] getInst]
        dict set visited [$inst getName] 1
        incr length
        lappend clocks {*}[flop_clock $inst]
        set net [[$inst findITerm QN] getNet]
      } else {
        set scan_ports [lsearch -all -inline $ports scan_out*]
        if { [llength $scan_inputs] == 0 && [llength $scan_ports] == 1 } {
          set end [lindex $scan_ports 0]
        }
        break
      }
    }
    set clocks [lsort -unique $clocks]
    incr chained $length
    check [expr { $end eq "scan_out\[$chain\]" && $length > 0 }] \
      "chain $chain runs from scan_in\[$chain\] through $length scan flops to [expr { $end eq {} ? "nothing" : $end }]"
    check [expr { $clocks eq [list $clock] }] "chain $chain is clocked by [expr { $clocks eq {} ? "no clock" : [join $clocks " and "] }] alone"
  }
}
set scan_synchronizers {}
foreach inst [$block getInsts] {
  foreach pattern [dict get $settings SCAN_EXCLUDE] {
    if { [string match $pattern [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] } {
      lappend scan_synchronizers [$inst getName]
    }
  }
}
check [expr { [llength $scan_synchronizers] == 0 }] "no synchronizer flop is a scan flop ([llength $scan_synchronizers] are)"
check [expr { $chained == $scan_flops }] "$chained of $scan_flops scan flops are on the $expected_chains chains"

# Shift enable: a buffer tree to every scan flop
proc enable_tree { net } {
  global enable_pins enable_fanout
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          enable_tree [$output getNet]
        }
      }
    } elseif { [[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[$inst getMaster] getName]] } {
      incr enable_pins
    }
  }
  set enable_fanout [expr { max($enable_fanout, $loads) }]
}
set enable_pins 0
set enable_fanout 0
enable_tree [[$block findBTerm scan_en] getNet]
check [expr { $enable_pins == $scan_flops && $enable_fanout <= 64 }] \
  "scan_en reaches $enable_pins of $scan_flops scan flops through a tree of fanout $enable_fanout at most"

if { $failures } {
  puts "check_floorplan: $level fails $failures checks"
  exit 1
}
puts "check_floorplan: $level meets its floorplan and scan targets"
