# Outline and cell areas of one database, for outline.py

proc um {value} {
    return [ord::dbu_to_microns $value]
}

if {[catch {read_db $::env(OUTLINE_DB)} message]} {
    puts "outline: error $message"
    exit 1
}
set block [ord::get_db_block]
set db [ord::get_db]
puts "outline: top [$block getName]"

# Rectangle and core
set die [$block getDieArea]
set core [$block getCoreArea]
puts "outline: die_width_um [um [$die dx]]"
puts "outline: die_height_um [um [$die dy]]"
puts "outline: core_width_um [um [$core dx]]"
puts "outline: core_height_um [um [$core dy]]"

# Cells, macros and physical cells
set areas [dict create cells_um2 0.0 macros_um2 0.0 physical_um2 0.0]
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        dict set areas macros_um2 [expr {[dict get $areas macros_um2] + $area}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        dict set areas physical_um2 [expr {[dict get $areas physical_um2] + $area}]
    } else {
        dict set areas cells_um2 [expr {[dict get $areas cells_um2] + $area}]
    }
}
dict for {name area} $areas {
    puts "outline: $name $area"
}

# Synthesized netlist by this database's masters
if {[info exists ::env(OUTLINE_NETLIST)] && $::env(OUTLINE_NETLIST) ne ""} {
    set netlist_area 0.0
    set unknown 0
    set in_top 0
    set netlist [open $::env(OUTLINE_NETLIST)]
    foreach line [split [read $netlist] \n] {
        if {[regexp {^module\s+(\w+)} $line -> module]} {
            set in_top [expr {$module eq $::env(OUTLINE_TOP)}]
        } elseif {$in_top && [regexp {^\s*(\w+)\s+\S+\s*\($} $line -> name]} {
            set master [$db findMaster $name]
            if {$master eq "NULL"} {
                incr unknown
            } else {
                set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            }
        }
    }
    close $netlist
    puts "outline: netlist_um2 $netlist_area"
    puts "outline: netlist_unknown_masters $unknown"
}
puts "outline: done"
