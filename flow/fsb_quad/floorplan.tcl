# Quad core from the netlist area

set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set cell_area [expr { $cell_area + $width * $height }]
}

# A rectangle twice as tall as wide at the starting utilization. The core's
# width is a whole number of 1.08 um steps (five power-grid columns), so that
# twice it is a whole number of row pairs. The die keeps the same shape because
# its margin above and below is twice the margin at the sides.
set utilization $::env(CORE_START_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set core_area [expr { $cell_area / $utilization }]
set step 1.08
set core_width [expr { round(sqrt($core_area / $aspect) / $step) * $step }]
set core_height [expr { $core_width * $aspect }]

set margin_x $::env(CORE_MARGIN)
set margin_y [expr { $aspect * $margin_x }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

puts [format "Quad floorplan: cells and macros %.1f um2, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $core_width $core_height [expr { $cell_area / ($core_width * $core_height) }]]
