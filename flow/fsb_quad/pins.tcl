# Quad pins: PHY lanes on the south edge, the top's interface on the north

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# Bits of a port in ascending order
proc port_bits { pattern } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] } {
      if { [regexp {\[(\d+)\]$} $name -> index] } {
        lappend found [list $index $name]
      } else {
        lappend found [list 0 $name]
      }
    }
  }
  if { $found eq {} } {
    error "pins: no port matches $pattern"
  }
  return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

# Pins evenly along an edge, on the vertical layer's tracks
proc place_edge { names y left right } {
  set layer M5
  set pitch 0.048
  set offset 0.012
  set step [expr { ($right - $left) / [llength $names] }]
  if { $step < 2 * $pitch } {
    error "pins: [llength $names] pins do not fit between $left and $right um"
  }
  set x [expr { $left + $step / 2 }]
  foreach name $names {
    set track_x [expr { $offset + round(($x - $offset) / $pitch) * $pitch }]
    place_pin -pin_name $name -layer $layer -location [list $track_x $y] \
      -pin_size {0.024 0.288} -force_to_die_boundary
    set x [expr { $x + $step }]
  }
}

# South: lane by lane, each lane's received and transmitted words together,
# with the receive clock between lanes 1 and 2
set rx_bits [port_bits phy_rx_data*]
set tx_bits [port_bits phy_tx_data*]
set south {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  if { $lane == 2 } {
    lappend south rx_clk
  }
  lappend south {*}[lrange $rx_bits [expr { 16 * $lane }] [expr { 16 * $lane + 15 }]]
  lappend south {*}[lrange $tx_bits [expr { 16 * $lane }] [expr { 16 * $lane + 15 }]]
}
place_edge $south 0 [expr { $die_left + 1 }] [expr { $die_right - 1 }]

# North: beat 0 of the shares over the west macros, beat 1 over the east,
# transmit data and control in the centre around the link clock
set share [port_bits {rx_share\[*}]
set read_data [port_bits rx_read_data*]
set west {}
set east {}
for { set bit 0 } { $bit < 64 } { incr bit } {
  lappend west [lindex $read_data $bit] [lindex $share $bit]
  lappend east [lindex $share [expr { $bit + 64 }]] [lindex $read_data [expr { $bit + 64 }]]
}
set centre_west [concat \
  [port_bits rx_share_valid] [port_bits rx_share_payload] [port_bits rx_crc_partial*] \
  [port_bits rx_write_index*] [port_bits rx_read] [port_bits rx_read_index*] [port_bits rx_read_valid] \
  [port_bits train_*] [port_bits link_rst_n] [port_bits scan_*] [port_bits test_mode]]
set centre_east [concat \
  [port_bits tx_valid] [port_bits tx_payload] [port_bits tx_beat] [port_bits tx_store] \
  [port_bits tx_replay] [port_bits tx_index*] [port_bits tx_train] [port_bits tx_train_position*] \
  [port_bits tx_train_status*] [port_bits tx_data*]]
set north [concat $west $centre_west link_clk $centre_east $east]
place_edge $north $die_top [expr { $die_left + 1 }] [expr { $die_right - 1 }]

# Every port needs a place
set placed [concat $south $north]
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    error "pins: port [$bterm getName] has no edge"
  }
}
if { [llength $placed] != [llength [lsort -unique $placed]] } {
  error "pins: a port is placed twice"
}
