# Quad outline, fixed at RTL freeze

set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set cell_area [expr { $cell_area + $width * $height }]
}

# The core is twice as tall as wide and was sized at RTL freeze for 54%
# utilization. The die keeps the same shape because its margin above and
# below is twice the margin at the sides.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set utilization [expr { $cell_area / ($core_width * $core_height) }]
if { $utilization > $::env(CORE_MAX_UTILIZATION) } {
  error [format "floorplan: cells and macros fill %.3f of the fixed core, more than %s" $utilization $::env(CORE_MAX_UTILIZATION)]
}

set margin_x $::env(CORE_MARGIN)
set margin_y [expr { 2 * $margin_x }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

puts [format "Quad floorplan: cells and macros %.1f um2, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $core_width $core_height $utilization]
