# Feed points of the assumed bump array on the routed top's M9 straps, as
# the [power] sources of the sign-off configuration

# Bumps stand in columns 50 um apart, and each column holds VDD and VSS in
# turn every 25 um, with the next column starting on the other rail. Each
# rail then has one bump in 2,500 um2, the same as a square 50 um array,
# and both rails lie the same distance from every die edge. The array is
# centred on the die, with no pad closer than 8 um to an edge.
set column_pitch 50.0
set row_pitch 25.0
set pad 16.0
set edge 16.0
set feed_rows { -6.0 0.0 6.0 }

read_db $::env(BUMPS_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

set columns [expr { int(floor(($die_width - 2 * $edge) / $column_pitch)) + 1 }]
set rows [expr { int(floor(($die_height - 2 * $edge) / $row_pitch)) + 1 }]
set first_x [expr { ($die_width - ($columns - 1) * $column_pitch) / 2 }]
set first_y [expr { ($die_height - ($rows - 1) * $row_pitch) / 2 }]

# M9 straps of each rail: centre and width, and the span they run
proc straps { net } {
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      lappend found [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
        [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $found
}

foreach rail { VDD VSS } {
  set net [$block findNet $rail]
  if { $net eq "NULL" } {
    error "bumps: no net $rail"
  }
  set rail_straps [straps $net]
  if { [llength $rail_straps] == 0 } {
    error "bumps: $rail has no M9 straps"
  }
  set points {}
  set bumps 0
  for { set column 0 } { $column < $columns } { incr column } {
    for { set row 0 } { $row < $rows } { incr row } {
      if { (($column + $row) % 2 == 0) != ($rail eq "VDD") } {
        continue
      }
      set x [expr { $first_x + $column * $column_pitch }]
      set y [expr { $first_y + $row * $row_pitch }]
      set fed 0
      foreach strap [lsort -real -index 0 $rail_straps] {
        lassign $strap centre width bottom top
        if { $centre - $width / 2 < $x - $pad / 2 || $centre + $width / 2 > $x + $pad / 2 } {
          continue
        }
        foreach offset $feed_rows {
          set feed_y [expr { $y + $offset }]
          if { $feed_y > $bottom && $feed_y < $top } {
            lappend points [format {["M9", %.2f, %.1f]} $centre $feed_y]
            incr fed
          }
        }
      }
      if { $fed == 0 } {
        error [format "bumps: the %s bump at (%.2f, %.2f) um covers no strap of its rail" $rail $x $y]
      }
      incr bumps
    }
  }
  puts [format "# %s: %d bumps, %d feed points" $rail $bumps [llength $points]]
  set lines {}
  for { set k 0 } { $k < [llength $points] } { incr k 5 } {
    lappend lines "  [join [lrange $points $k [expr { $k + 4 }]] {, }]"
  }
  puts "sources.$rail = \[\n[join $lines ",\n"]\n\]"
}
