# PHY port buffers in the rows under the quads

# Each PHY port gets one buffer right above its pin, between the die edge and
# its quad's own pin. The buffers are fixed and kept out of repair, and the
# band is kept clear of other cells, because a cell there would sit more than
# 110 um below the band of logic that it belongs to.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set core_bottom [$core yMin]
# The flow sources this file inside a procedure, so what the procedures
# below share lives in the global namespace.
set ::core_left [$core xMin]
set ::core_right [$core xMax]
set core_left $::core_left
set core_right $::core_right

set quad_bottom {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fsb_quad" } {
    set quad_bottom [lindex [$inst getLocation] 1]
    break
  }
}
if { $quad_bottom eq {} } {
  error "phy_ports: no quad is placed"
}

# Rows of the band, which run the whole width, and what already stands in
# them (tap and end cells)
set rows {}
set band_top $core_bottom
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $quad_bottom && [$box dx] > ($core_right - $core_left) / 2 } {
    lappend rows [list [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
    set band_top [expr { max($band_top, [$box yMax]) }]
  }
}
set rows [lsort -integer -index 0 $rows]
if { [llength $rows] < 3 } {
  error "phy_ports: [llength $rows] rows under the quads, three needed"
}
set ::taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach row $rows {
    if { [$box yMin] == [lindex $row 0] } {
      dict lappend ::taken [lindex $row 0] [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_at { y low high } {
  if { [dict exists $::taken $y] } {
    foreach span [dict get $::taken $y] {
      if { $low < [lindex $span 1] && $high > [lindex $span 0] } {
        return 0
      }
    }
  }
  return 1
}

# Nearest free site to x in the row, searching outwards a site at a time
proc nearest_site { y site width x } {
  set start [expr { $::core_left + round(double($x - $::core_left - $width / 2) / $site) * $site }]
  for { set step 0 } { $step < 200 } { incr step } {
    foreach candidate [list [expr { $start + $step * $site }] [expr { $start - $step * $site }]] {
      if { $candidate >= $::core_left && $candidate + $width <= $::core_right \
             && [free_at $y $candidate [expr { $candidate + $width }]] } {
        dict lappend ::taken $y [list $candidate [expr { $candidate + $width }]]
        return $candidate
      }
    }
  }
  error "phy_ports: no free site near x = [ord::dbu_to_microns $x] um"
}

set width [$buffer_master getWidth]
set count 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^phy_(rx|tx)_data\[(\d+)\]$} [$bterm getName] -> direction bit] } {
    continue
  }
  set port_net [$bterm getNet]
  set quad_pins [$port_net getITerms]
  if { [llength $quad_pins] != 1 } {
    error "phy_ports: [$bterm getName] reaches [llength $quad_pins] pins, one expected"
  }
  set quad_pin [lindex $quad_pins 0]

  set buffer [odb::dbInst_create $block $buffer_master phy_${direction}_buffer_$bit]
  set inner_net [odb::dbNet_create $block phy_${direction}_pin_$bit]
  $quad_pin disconnect
  $quad_pin connect $inner_net
  if { $direction eq "rx" } {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }

  # Even bits in the band's second row, odd bits in its third
  set row [lindex $rows [expr { 1 + $bit % 2 }]]
  lassign $row y orient site
  set pin_box [$bterm getBBox]
  set x [nearest_site $y $site $width [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  $port_net setDoNotTouch 1
  $inner_net setDoNotTouch 1
  incr count
}
global_connect

# No other cell in the band
# The blockage is soft, because the legalizer refuses fixed cells under a
# hard one. Global placement keeps the band's logic out, and legalization
# moves cells only a short way.
set blockage [odb::dbBlockage_create $block $core_left $core_bottom $core_right $band_top]
$blockage setSoft
puts [format "PHY ports: %d buffers under the quads, band %.2f um" $count \
  [ord::dbu_to_microns [expr { $band_top - $core_bottom }]]]
