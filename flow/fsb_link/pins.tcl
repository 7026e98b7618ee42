# Top: quads in a row on the south edge above the PHY port buffers, then the
# pins around them

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set channel $::env(TOP_CHANNEL)

# Quad q at the q-th place from the west; the stride keeps every quad's pins
# on the M5 track grid
set quads {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fsb_quad" } {
    regexp {(\d+)$} [$inst getName] -> index
    dict set quads $index $inst
  }
}
set quad_master [[dict get $quads 0] getMaster]
set quad_width [ord::dbu_to_microns [$quad_master getWidth]]
set stride [expr { ceil(($quad_width + $channel) / 0.048) * 0.048 }]
set quad_x {}
for { set q 0 } { $q < 8 } { incr q } {
  set x [expr { $core_left + $q * $stride }]
  dict set quad_x $q $x
  place_macro -macro_name [[dict get $quads $q] getName] -location [list $x [expr { $core_bottom + $::env(TOP_PORT_BAND) }]] \
    -orientation R0
  [dict get $quads $q] setPlacementStatus LOCKED
}

proc place_at { name layer x y } {
  set size [expr { $layer eq "M5" ? {0.024 0.288} : {0.288 0.024} }]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Pins evenly over a stretch of an edge, on the tracks of its layer
proc place_stretch { names layer from to fixed } {
  set pitch 0.048
  set offset 0.012
  set step [expr { ($to - $from) / [llength $names] }]
  if { $step < 2 * $pitch } {
    error "pins: [llength $names] pins do not fit between $from and $to um"
  }
  set position [expr { $from + $step / 2 }]
  foreach name $names {
    set on_track [expr { $offset + round(($position - $offset) / $pitch) * $pitch }]
    if { $layer eq "M5" } {
      place_at $name $layer $on_track $fixed
    } else {
      place_at $name $layer $fixed $on_track
    }
    set position [expr { $position + $step }]
  }
}

# South: each PHY pin under the quad's own, and each quad's receive clock
set placed {}
dict for { q inst } $quads {
  foreach mterm [$quad_master getMTerms] {
    set name [$mterm getName]
    set box [$mterm getBBox]
    set x [expr { [dict get $quad_x $q] + [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] }]
    if { [regexp {^(phy_rx_data|phy_tx_data)\[(\d+)\]$} $name -> bus bit] } {
      set top_name "$bus\[[expr { 64 * $q + $bit }]\]"
    } elseif { $name eq "rx_clk" } {
      set top_name rx_clk_$q
    } else {
      continue
    }
    place_at $top_name M5 $x 0
    lappend placed $top_name
  }
}

# The link clock in the channel between quads 3 and 4
set link_clk_x [expr { [dict get $quad_x 4] - ($stride - $quad_width) / 2 }]
place_at link_clk M5 [expr { 0.012 + round(($link_clk_x - 0.012) / 0.048) * 0.048 }] 0
lappend placed link_clk

# North: each column's 64-bit data slices and 16-bit command slices above
# its quad, the channel handshakes above the centre channel
for { set q 0 } { $q < 8 } { incr q } {
  set data_low {}
  set data_high {}
  set commands {}
  for { set j 0 } { $j < 64 } { incr j } {
    set bit [expr { 64 * $q + $j }]
    set group [list fab_tx_c_data\[$bit\] fab_tx_d_data\[$bit\] fab_rx_c_data\[$bit\] fab_rx_d_data\[$bit\]]
    if { $j < 32 } {
      lappend data_low {*}$group
    } else {
      lappend data_high {*}$group
    }
  }
  foreach class { a b c d e } {
    for { set j 0 } { $j < 16 } { incr j } {
      set bit [expr { 16 * $q + $j }]
      lappend commands fab_tx_${class}_cmd\[$bit\] fab_rx_${class}_cmd\[$bit\]
    }
  }
  set column [concat $data_low $commands $data_high]
  set left [dict get $quad_x $q]
  place_stretch $column M5 $left [expr { $left + $quad_width }] $die_top
  lappend placed {*}$column
}
set handshakes {}
foreach bterm [$block getBTerms] {
  if { [regexp {^fab_(tx|rx)_[a-e]_(valid|ready|has_data)$} [$bterm getName]] } {
    lappend handshakes [$bterm getName]
  }
}
set centre_left [expr { [dict get $quad_x 4] - ($stride - $quad_width) }]
place_stretch [lsort $handshakes] M5 $centre_left [dict get $quad_x 4] $die_top
lappend placed {*}$handshakes

# West: scan chains low, then resets and test, APB at the band
set west {}
for { set chain 0 } { $chain < 41 } { incr chain } {
  lappend west scan_in\[$chain\] scan_out\[$chain\]
}
lappend west scan_en test_mode link_rst_n apb_rst_n apb_clk
foreach bterm [$block getBTerms] {
  if { [string match apb_p* [$bterm getName]] } {
    lappend west [$bterm getName]
  }
}
place_stretch $west M4 1 [expr { $die_top - 1 }] 0
lappend placed {*}$west

foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    error "pins: port [$bterm getName] has no edge"
  }
}
