# Scan chains stitched by location, one clock to a chain

set block [ord::get_db_block]
set db [ord::get_db]
set ::scan_buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Serpentine through bands of rows, west to east and back
proc serpentine { insts band descending } {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    lappend keyed [list [expr { $y / $band }] $x $inst]
  }
  set order {}
  set flip 0
  set bands [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
  if { $descending } {
    set bands [lreverse $bands]
  }
  foreach band_index $bands {
    set members [lsearch -all -inline -index 0 $keyed $band_index]
    set members [lsort -integer -index 1 {*}[expr { $flip ? "-decreasing" : "" }] $members]
    lappend order {*}[lmap item $members { lindex $item 2 }]
    set flip [expr { !$flip }]
  }
  return $order
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A buffer at a scan port, placed at the pin, so that the port has a driver
# or load of its own
proc port_buffer { name port from_net to_net } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::scan_buffer_master $name]
  [$inst findITerm A] connect $from_net
  [$inst findITerm Y] connect $to_net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set y [expr { min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
  $inst setLocation [$pin_box xMin] $y
  $inst setPlacementStatus PLACED
}

# Remove the tie cells and buffers that held a scan output low before it
# was stitched
proc remove_tie_cone { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(TIE|BUF|HB)} $master] } {
      error "scan: [$inst getName] ($master) drives a scan output"
    }
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if { [$input isInputSignal] && $input_net ne "NULL" } {
        $input disconnect
        if { [llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0 } {
          remove_tie_cone $input_net
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

proc free_scan_out { port } {
  set net [$port getNet]
  if { $net ne "NULL" } {
    $port disconnect
    remove_tie_cone $net
  }
}

# Scan flops by clock
set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict set scan_flops [$inst getName] {}
  }
}
set chains_of_clock {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock chain
  dict lappend chains_of_clock $clock $chain
}
dict for { clock chains } $chains_of_clock {
  foreach register [all_registers -clock [get_clocks $clock] -cells] {
    set name [[sta::sta_to_db_inst $register] getName]
    if { [dict exists $scan_flops $name] } {
      if { [dict get $scan_flops $name] ne {} } {
        error "scan: $name is clocked by [dict get $scan_flops $name] and $clock"
      }
      dict set scan_flops $name $clock
    }
  }
}
dict for { name clock } $scan_flops {
  if { $clock eq {} } {
    error "scan: $name is on no clock that a chain takes"
  }
}

# Each clock's flops in vertical strips, one strip to a chain; a chain runs
# south in the west half of its strip and back north in the east half, so
# that it starts and ends near the scan pins on the north edge.
set band [ord::microns_to_dbu 2.16]
set report {}
dict for { clock chains } $chains_of_clock {
  set flops {}
  dict for { name flop_clock } $scan_flops {
    if { $flop_clock eq $clock } {
      set inst [$block findInst $name]
      lappend flops [list [lindex [location $inst] 0] $inst]
    }
  }
  set flops [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]
  set count [llength $chains]
  set total [llength $flops]
  set chains [lsort -integer $chains]
  for { set k 0 } { $k < $count } { incr k } {
    set chain [lindex $chains $k]
    set strip [lrange $flops [expr { $k * $total / $count }] [expr { ($k + 1) * $total / $count - 1 }]]
    set half [expr { [llength $strip] / 2 }]
    set order [concat \
      [serpentine [lrange $strip 0 [expr { $half - 1 }]] $band 1] \
      [serpentine [lrange $strip $half end] $band 0]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
      error "scan: no scan port for chain $chain"
    }
    set in_net [$scan_in getNet]
    if { $in_net eq "NULL" } {
      set in_net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $in_net
    }
    set previous [odb::dbNet_create $block "scan_chain_${chain}_head"]
    port_buffer scan_in_${chain}_buffer $scan_in $in_net $previous
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    free_scan_out $scan_out
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $out_net
    port_buffer scan_out_${chain}_buffer $scan_out $previous $out_net
    lappend report [format "chain %d on %s: %d flops, %s to %s" $chain $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

foreach line $report {
  puts "Scan: $line"
}
