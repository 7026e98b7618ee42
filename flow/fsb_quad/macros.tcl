# Quad memories: flush with the west and east core edges, north end first

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Instances of one memory shape, A before B
proc macros_of { shape } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $shape } {
      lappend found [$inst getName]
    }
  }
  if { [llength $found] != 2 } {
    error "macros: expected two $shape, found [llength $found]"
  }
  return [lsort $found]
}

proc macro_size { name } {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# The memories' pins are on their west edge at M4 pitch, so the west copies
# are mirrored to face the centre and every copy sits on the M4 track grid.
set track 0.048
set site 0.054
lassign [macros_of fakeram_256x64] replay_west replay_east
lassign [macros_of fakeregfile_128x64] receive_west receive_east
lassign [macro_size $replay_west] replay_width replay_height
lassign [macro_size $receive_west] receive_width receive_height

set replay_y [expr { floor(($core_top - $replay_height) / $track) * $track }]
set receive_y [expr { floor(($replay_y - $receive_height) / $track) * $track }]
set southern_third [expr { $core_bottom + ($core_top - $core_bottom) / 3 }]
if { $receive_y < $southern_third } {
  utl::warn FLW 901 [format "The memory stack reaches %.2f um into the southern third of the core." \
    [expr { $southern_third - $receive_y }]]
}

# East copies stand on a site, flush with the core's edge, but no M5 track
# (0.012 um plus a multiple of 0.048 um) may fall less than 0.03 um inside
# their west edge: a via on it meets the ends of the M4 pins there, which the
# router could not clear (342 violations with a track 0.006 um inside).
proc east_x { width } {
  global core_left core_right site
  set x [expr { $core_left + floor(($core_right - $width - $core_left) / $site) * $site }]
  while { fmod($x - 0.012 + 1e-6, 0.048) > 0.018 + 1e-6 } {
    set x [expr { $x - $site }]
  }
  return $x
}

place_macro -macro_name $replay_west -location [list $core_left $replay_y] -orientation MY
place_macro -macro_name $receive_west -location [list $core_left $receive_y] -orientation MY
place_macro -macro_name $replay_east -location [list [east_x $replay_width] $replay_y] -orientation R0
place_macro -macro_name $receive_east -location [list [east_x $receive_width] $receive_y] -orientation R0

foreach name [list $replay_west $receive_west $replay_east $receive_east] {
  [$block findInst $name] setPlacementStatus LOCKED
}

# Soft keep-out in front of each memory's pins: placement leaves it to the
# buffers that repair puts on the memory nets
set keepout [ord::microns_to_dbu $::env(MACRO_PIN_KEEPOUT)]
foreach name [list $replay_west $receive_west $replay_east $receive_east] {
  set box [[$block findInst $name] getBBox]
  if { [[$block findInst $name] getOrient] eq "MY" } {
    set x1 [$box xMax]
    set x2 [expr { $x1 + $keepout }]
  } else {
    set x2 [$box xMin]
    set x1 [expr { $x2 - $keepout }]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}
