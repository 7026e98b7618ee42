# Quad core from the netlist area

set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set cell_area [expr { $cell_area + $width * $height }]
}

# A rectangle twice as tall as wide at the starting utilization, in whole
# power-grid columns and pairs of rows
set utilization $::env(CORE_START_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set core_area [expr { $cell_area / $utilization }]
set column 0.216
set row_pair 0.54
set core_width [expr { ceil(sqrt($core_area / $aspect) / $column) * $column }]
set core_height [expr { ceil($core_width * $aspect / $row_pair) * $row_pair }]

set margin $::env(CORE_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "Quad floorplan: cells and macros %.1f um2, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $core_width $core_height [expr { $cell_area / ($core_width * $core_height) }]]
