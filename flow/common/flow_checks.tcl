# Checks that stop the flow: constraints, memory placement, supplies

set failures 0
proc check { ok text } {
  global failures
  if { $ok } {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

foreach library $::env(FLOW_CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]

# Constraints: every name in the SDC matches an object. Each pattern of a
# query is tried alone, since a query of several patterns returns the others'
# objects without a word.
set unmatched {}
foreach command { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename ::$command ::flow_check_$command
  proc ::$command { args } [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    set quiet 0
    while { [llength $args] } {
      set args [lassign $args word]
      switch -glob -- $word {
        -filter - -of_objects {
          set args [lassign $args value]
          lappend options $word $value
        }
        -quiet { set quiet 1 }
        -* { lappend options $word }
        default { lappend patterns {*}$word }
      }
    }
    if { !$quiet && ![string match *-of_objects* $options] } {
      foreach pattern $patterns {
        if { [llength [flow_check_COMMAND -quiet {*}$options $pattern]] == 0 } {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return [flow_check_COMMAND {*}[expr { $quiet ? "-quiet" : "" }] {*}$options $patterns]
  }]
}
read_sdc $::env(FLOW_CHECK_SDC)
check [expr { [llength $unmatched] == 0 }] \
  "every SDC name matches an object[expr { [llength $unmatched] ? ": [join [lsort -unique $unmatched] {, }] match nothing" : "" }]"

# Endpoints, clocks and loops
check [check_setup -verbose] "every endpoint is constrained and every register clocked"

# Memories: placed, inside the core, on the grid, apart, with no rows under them
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr { [$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1 }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
check [expr { [llength $macros] > 0 }] "[llength $macros] macros in the design"
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set legal [expr { [$macro isPlaced] && [$macro getOrient] in { R0 MX MY R180 } }]
  set legal [expr { $legal && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
  set legal [expr { $legal && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }]
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $macro && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] \
      && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] } {
      set legal 0
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] \
      && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin] } {
      set legal 0
    }
  }
  check $legal "$name is placed legally ([$macro getOrient])"
}

# Supplies: every cell's supply pins on a supply net, and one grid a net
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } } {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$net isSpecial] } {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
check [expr { [llength $floating] == 0 }] \
  "every supply pin is connected ([llength $floating] open[expr { [llength $floating] ? ", such as [lindex $floating 0]" : "" }])"
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    set connected [expr { ![catch { check_power_grid -floorplanning -net [$net getName] } result] && $result }]
    check $connected "grid of [$net getName] is connected"
  }
}

if { $failures } {
  puts "flow_checks: $failures checks fail"
  exit 1
}
puts "flow_checks: all pass"
