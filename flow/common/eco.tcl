# ECO on the routed database: setup, hold and slew misses that routing left
#
# Reads the router's database with fillers (5_3_fillcell.odb) and writes
# 5_route.odb, which the final stage reads. With nothing to mend the database
# passes through unchanged. Otherwise the misses are repaired on the extracted
# wires, only new and resized cells move, and the touched nets are routed
# again incrementally.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]

# The start, for the sign-off's frozen comparison
write_def $::env(RESULTS_DIR)/5_4_eco_start.def

# Extracted parasitics of the routed wires, for each corner
proc extract_and_read { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst setup, worst hold and limit violations over all corners
proc misses { label } {
  global report
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  set line [format "%-6s setup %7.1f ps, hold %6.1f ps, slew %d, capacitance %d, fanout %d violations" \
    $label $setup $hold $slew $cap $fanout]
  puts $line
  puts $report $line
  return [expr { $setup < 0 || $hold < 0 || $slew + $cap + $fanout > 0 }]
}

extract_and_read 5_4_eco_start

if { ![misses start] } {
  puts $report "nothing to repair: the routed database passes through"
  close $report
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Pins of each net, with their cells' masters and places
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}

# Start cells keep their places; repair adds and resizes cells. Fillers go
# first, since locked cells would keep them.
remove_fillers
set start_cells [llength [$block getInsts]]
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

repair_design
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

detailed_placement
foreach inst $locked {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# Nets with a new or moved pin lose their wires and are routed again
global_route -end_incremental
set touched 0
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    continue
  }
  set wire [$net getWire]
  set name [$net getName]
  if { $wire ne "NULL" && (![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]) } {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts $report "cells without fillers: $start_cells at the start, [llength [$block getInsts]] after repair; $touched more nets routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_and_read 5_4_eco_end
misses end
close $report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
