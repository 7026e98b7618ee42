# Top outline: the quads in a row along the south edge, the band of top logic above

set block [ord::get_db_block]
set db [ord::get_db]

# The band holds the top's cells as placed, so every flop counts at the size
# of the scan flop that replaces it after the floorplan.
set quads {}
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "fsb_quad" } {
    lappend quads $inst
    continue
  }
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive threshold] } {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    set scan_growth [expr { $scan_growth + [ord::dbu_to_microns [expr { [$twin getWidth] - [$master getWidth] }]] \
      * [ord::dbu_to_microns [$master getHeight]] }]
  }
  set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
set cell_area [expr { $cell_area + $scan_growth }]
if { [llength $quads] != 8 } {
  error "floorplan: expected eight quads, found [llength $quads]"
}
set quad_master [[lindex $quads 0] getMaster]
set quad_width [ord::dbu_to_microns [$quad_master getWidth]]
set quad_height [ord::dbu_to_microns [$quad_master getHeight]]

# Nets that run along the row: those that join quads of both halves, and the
# header, CRC, flag and training bits that every quad sends to the centre
proc quad_index { inst } {
  regexp {(\d+)$} [$inst getName] -> index
  return $index
}
set crossing 0
foreach net [$block getNets] {
  set halves {}
  set gathered 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] ne "fsb_quad" } {
      continue
    }
    dict set halves [expr { [quad_index $inst] >= 4 }] 1
    set pin [[$iterm getMTerm] getName]
    set bit 0
    regexp {^(\w+)\[(\d+)\]$} $pin -> pin bit
    foreach gather $::env(TOP_GATHER_PINS) {
      lassign [split $gather :] name bits
      lassign [split [expr { $bits eq {} ? "0-0" : $bits }] -] low high
      if { $pin eq $name && ($bits eq {} || ($bit >= $low && $bit <= $high)) } {
        set gathered 1
      }
    }
  }
  if { [dict size $halves] == 2 || $gathered } {
    incr crossing
  }
}

# Band height: the crossing nets on half the tracks of M4 and M6, or the
# cells at the band's utilization, whichever needs more. The core was fixed at
# RTL freeze from this sum. A later netlist may fill the fixed band up to its
# largest utilization, and one that needs more stops the flow.
set channel $::env(TOP_CHANNEL)
set halo $::env(MACRO_ROWS_HALO_Y)
set stride [expr { ceil(($quad_width + $channel) / 0.048) * 0.048 }]
set row_width [expr { 7 * $stride + $quad_width }]
set tracks_per_um [expr { 0.5 * (1 / 0.048 + 1 / 0.064) }]
set wire_height [expr { $crossing / $tracks_per_um }]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set cell_height [expr { $cell_area / ($::env(TOP_BAND_UTILIZATION) * $core_width) }]
set band_needed [expr { max($wire_height, $cell_area / ($::env(TOP_BAND_MAX_UTILIZATION) * $core_width)) }]
set port_band $::env(TOP_PORT_BAND)
set band_height [expr { $core_height - $port_band - $quad_height - $halo }]
if { $row_width > $core_width || $band_needed > $band_height } {
  error [format "floorplan: the row needs %.2f um and the band %.2f um, the fixed core gives %.2f and %.2f" \
    $row_width $band_needed $core_width $band_height]
}

set margin $::env(CORE_MARGIN)
set ::env(DIE_AREA) [list 0 0 [expr { $core_width + 2 * $margin }] [expr { $core_height + 2 * $margin }]]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "Top floorplan: %d nets along the row (%.1f um), top cells with scan %.1f um2 (%.1f um), band %.2f um (%.1f%% cells), core %.2f x %.2f um" \
  $crossing $wire_height $cell_area $cell_height $band_height [expr { 100 * $cell_area / ($band_height * $core_width) }] $core_width $core_height]
