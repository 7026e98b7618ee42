# Quad clock tree, ahead of the tree builder

# The platform prices clock wires at the lower layers' resistance, about
# three times M5's, which makes the tree builder insert far more buffers.
set_wire_rc -clock -layer M5

# Branch gates
# Every clock gate on the link clock but the lanes' own gates heads a branch:
# the replay and receive stripes, the top interface's wide registers and
# training. The lanes' gates (deskew and the receive CRC's beat copies) stay
# among their registers. They go in two rows under the clock pin, so that a
# stopped branch also stops its share of the tree. They are held FIRM, since
# the tree builder otherwise moves each gate back among its registers.
set block [ord::get_db_block]
set branch_gates {}
foreach iterm [[$block findNet link_clk] getITerms] {
  set inst [$iterm getInst]
  if { [string match ICG* [[$inst getMaster] getName]] && ![string match {*g_lane*} [$inst getName]] } {
    lappend branch_gates $inst
  }
}
if { [llength $branch_gates] == 0 } {
  error "clock: no branch gates on link_clk"
}

set pin_box [[lindex [[$block findBTerm link_clk] getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set core_top [[$block getCoreArea] yMax]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set per_row [expr { ([llength $branch_gates] + 1) / 2 }]
set gate_width [[[lindex $branch_gates 0] getMaster] getWidth]
set pitch [expr { ($gate_width / $site_width + 1) * $site_width }]
set first_x [expr { $pin_x - $per_row * $pitch / 2 }]
set first_x [expr { $first_x - $first_x % $site_width }]
set index 0
foreach gate $branch_gates {
  set x [expr { $first_x + ($index % $per_row) * $pitch }]
  set y [expr { $core_top - (1 + $index / $per_row) * $row_height }]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr index
}
detailed_placement
foreach gate $branch_gates {
  $gate setPlacementStatus FIRM
}
puts "clock: [llength $branch_gates] branch gates under the link_clk pin"

